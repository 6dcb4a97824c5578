models/fakeregfile_64x64.v
models/fakeregfile_128x64.v
rtl/common/clock_gate.sv
rtl/common/regfile_64x64.sv
rtl/common/regfile_128x64.sv
rtl/decoder/channel_llr_buffer.sv
rtl/decoder/crc_checker.sv
rtl/decoder/decode_scheduler.sv
rtl/decoder/path_memory.sv
rtl/decoder/path_metric_sorter.sv
rtl/l8/polar_list_decoder_l8.sv
rtl/decoder/processing_element.sv
rtl/decoder/result_builder.sv
rtl/decoder/survivor_control.sv
tests/four_state/partition_l8_tb.sv

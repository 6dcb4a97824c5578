models/fakeram_256x64.v
models/fakeregfile_64x64.v
models/fakeregfile_128x64.v
rtl/common/clock_gate.sv
rtl/common/sram_256x64.sv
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
rtl/extractor/bank_arbiter.sv
rtl/extractor/bundle_walker.sv
rtl/extractor/candidate_extractor.sv
rtl/extractor/candidate_sequencer.sv
rtl/extractor/candidate_streamer.sv
rtl/extractor/coreset_reader.sv
rtl/extractor/gold_sequence.sv
rtl/extractor/information_set.sv
rtl/extractor/mother_code_parameters.sv
rtl/extractor/rate_recovery.sv
rtl/extractor/reliability_rom.sv
rtl/extractor/search_space_hash.sv
rtl/extractor/sequential_divider.sv
rtl/extractor/subblock_deinterleaver.sv
rtl/extractor/subblock_position.sv
rtl/top/axi_lite_registers.sv
rtl/top/candidate_dispatcher.sv
rtl/top/coreset_buffer.sv
rtl/top/llr_ingest.sv
rtl/l8/pdcch_blind_decoder_l8.sv
rtl/top/register_field.sv
rtl/top/result_queue.sv
rtl/top/search_control.sv
rtl/top/stream_slice.sv
tests/four_state/top_l8_tb.sv

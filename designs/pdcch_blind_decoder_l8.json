{
  "top": "pdcch_blind_decoder_l8",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/regfile_64x64.sv",
    "rtl/common/regfile_128x64.sv",
    "rtl/decoder/channel_llr_buffer.sv",
    "rtl/decoder/crc_checker.sv",
    "rtl/decoder/decode_scheduler.sv",
    "rtl/decoder/path_memory.sv",
    "rtl/decoder/path_metric_sorter.sv",
    "rtl/l8/polar_list_decoder_l8.sv",
    "rtl/decoder/processing_element.sv",
    "rtl/decoder/result_builder.sv",
    "rtl/decoder/survivor_control.sv",
    "rtl/extractor/bank_arbiter.sv",
    "rtl/extractor/bundle_walker.sv",
    "rtl/extractor/candidate_extractor.sv",
    "rtl/extractor/candidate_sequencer.sv",
    "rtl/extractor/candidate_streamer.sv",
    "rtl/extractor/coreset_reader.sv",
    "rtl/extractor/gold_sequence.sv",
    "rtl/extractor/information_set.sv",
    "rtl/extractor/mother_code_parameters.sv",
    "rtl/extractor/rate_recovery.sv",
    "rtl/extractor/reliability_rom.sv",
    "rtl/extractor/search_space_hash.sv",
    "rtl/extractor/sequential_divider.sv",
    "rtl/extractor/subblock_deinterleaver.sv",
    "rtl/extractor/subblock_position.sv",
    "rtl/top/axi_lite_registers.sv",
    "rtl/top/candidate_dispatcher.sv",
    "rtl/top/coreset_buffer.sv",
    "rtl/top/llr_ingest.sv",
    "rtl/l8/pdcch_blind_decoder_l8.sv",
    "rtl/top/register_field.sv",
    "rtl/top/result_queue.sv",
    "rtl/top/search_control.sv",
    "rtl/top/stream_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.299,
      "target_ns": 1.299
    },
    {
      "port": "axi_clk",
      "period_ns": 2.598,
      "target_ns": 2.598
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pdcch_blind_decoder_l8_tb",
    "files": [
      "models/fakeram_256x64.v",
      "models/fakeregfile_64x64.v",
      "models/fakeregfile_128x64.v",
      "tb/pdcch_tb_pkg.sv",
      "tb/pdcch_ports_if.sv",
      "tb/pdcch_transactors_pkg.sv",
      "tb/l8/pdcch_top_test_pkg.sv",
      "tb/l8/pdcch_blind_decoder_l8_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=registers",
      "+test=coreset_sizes",
      "+test=vectors",
      "+test=slots",
      "+test=rnti_list",
      "+test=noise",
      "+test=opener",
      "+test=pressure",
      "+test=workload",
      "+test=reset_clk",
      "+test=reset_axi",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "polar_list_decoder_l8"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pdcch_blind_decoder_l8/config.mk",
    "sdc": [
      "constraints/pdcch_blind_decoder.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "polar_list_decoder_l8",
  "files": [
    "rtl/common/clock_gate.sv",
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
    "rtl/decoder/survivor_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.299,
      "target_ns": 1.299
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "polar_list_decoder_l8_tb",
    "files": [
      "models/fakeregfile_64x64.v",
      "models/fakeregfile_128x64.v",
      "tb/pdcch_tb_pkg.sv",
      "tb/l8/polar_list_decoder_l8_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=decode",
      "+test=lists",
      "+test=stream",
      "+test=slots",
      "+test=hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/polar_list_decoder_l8/config.mk",
    "sdc": [
      "constraints/polar_list_decoder.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

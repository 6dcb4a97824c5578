{
  "top": "pdcch_blind_decoder",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/regfile_64x64.sv",
    "rtl/common/regfile_128x64.sv",
    "rtl/decoder/polar_list_decoder.sv",
    "rtl/extractor/candidate_extractor.sv",
    "rtl/top/pdcch_blind_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.299, "target_ns": 1.299},
    {"port": "axi_clk", "period_ns": 2.598, "target_ns": 2.598}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "pdcch_blind_decoder_tb",
    "files": ["models/fakeram_256x64.v", "models/fakeregfile_64x64.v", "models/fakeregfile_128x64.v", "tb/pdcch_blind_decoder_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model",
  "macros": ["fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64", "polar_list_decoder"],
  "platform": "asap7",
  "flow": {"config": "flow/pdcch_blind_decoder/config.mk", "sdc": ["constraints/pdcch_blind_decoder.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}

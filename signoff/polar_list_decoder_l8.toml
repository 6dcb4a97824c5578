include = "signoff/polar_list_decoder_l8.limits.toml"
design = "designs/polar_list_decoder_l8.json"

[files]
synth = "build/polar_list_decoder_l8/synth/netlist.v"
def = "build/polar_list_decoder_l8/final/final.def"
gds = "build/polar_list_decoder_l8/final/final.gds"

# port budgets: the top keeps 60% of the period for its side of every stream port
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/polar_list_decoder.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/polar_list_decoder.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties the scan outputs low"

[[mutants.keep]]
module = "clock_gate"
reason = "the wrapper of the kit's clock-gate cell, whose latch must open on the falling edge as the cell's own model has it"

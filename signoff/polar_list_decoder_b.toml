include = "signoff/polar_list_decoder.limits.toml"
design = "build/eco/designs/polar_list_decoder.json"

# the B-stepping: the base routed partition after timing-ECO rounds at 1.250 ns
[vars]
eco_final = "build/polar_list_decoder/final_b"

[files]
synth = "build/polar_list_decoder/synth/netlist.v"
def = "$eco_final/final.def"
gds = "$eco_final/final.gds"

# the rounds may resize, swap Vt, buffer and clone against the base routed database, and move
# cells to make room for that; registers, ports, pins and the outline stay
[frozen]
start = "build/polar_list_decoder/final/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "timing ECO of the B-stepping on the base routed database"

[[goal]]
figure = "period_ns"
max = 1.25

# cells added, resized or Vt-swapped and moved over all rounds, as a share of the 26,624 cells
# of the base routed partition (taps, fill and macros aside); the project's count by class is
# the exact figure, this one counts a cell once for each kind of change
[[goal]]
figure = "eco_disturbance_pct"
value = "100 * (cells_added + cells_resized + cells_moved) / 26624"
max = 6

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
sdc = ["build/eco/constraints/polar_list_decoder.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["build/eco/constraints/polar_list_decoder.sdc"]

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

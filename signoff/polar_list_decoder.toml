include = "signoff/polar_list_decoder.limits.toml"
design = "designs/polar_list_decoder.json"

[files]
synth = "build/polar_list_decoder/synth/netlist.v"
def = "build/polar_list_decoder/final/final.def"
gds = "build/polar_list_decoder/final/final.gds"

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

# the project's own checks, each seen to fail on a damaged input
[[fault]]
patch = "tests/faults/ungated_result_reset.patch"
command = "make four-state"
says = "unknown control output: cand_ready"

[[fault]]
name = "late_slot_wrap"
patch = "tests/faults/late_slot_wrap.patch"
command = "make slot-index-check index_check_levels=polar_list_decoder index_check_run=+test=lists"
says = "u_result.u_slot_check: slot = 5"

[[fault]]
name = "slvt_cells"
build = "make fault-database fault_script=tests/faults/slvt_swap.tcl fault_database=build/polar_list_decoder/results/asap7/polar_list_decoder/base/6_final.odb"
command = "make vt-share vt_databases=build/polar_list_decoder/results/asap7/polar_list_decoder/base/6_final.odb"
says = "FAIL SLVT share"
needs = ["build/polar_list_decoder/results/asap7/polar_list_decoder/base/6_final.odb"]

[[fault]]
name = "turned_path_memory"
build = "make fault-database fault_script=tests/faults/turn_path_memory.tcl fault_database=build/polar_list_decoder/results/asap7/polar_list_decoder/base/3_place.odb"
command = "make check-placed"
says = "does not face the centre"
needs = ["build/polar_list_decoder/results/asap7/polar_list_decoder/base/3_place.odb"]

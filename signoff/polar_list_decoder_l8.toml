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

# the project's own checks, each seen to fail on a damaged input
[[fault]]
patch = "tests/faults/ungated_result_reset_l8.patch"
command = "make l8/four-state four_state_partition_files=tests/four_state/partition_l8.f four_state_top_files=tests/four_state/top_l8.f"
says = "unknown control output: cand_ready"

[[fault]]
name = "slvt_cells"
build = "make fault-database fault_script=tests/faults/slvt_swap.tcl fault_database=build/polar_list_decoder_l8/results/asap7/polar_list_decoder_l8/base/6_final.odb"
command = "make vt-share slvt_limit=35 vt_databases=build/polar_list_decoder_l8/results/asap7/polar_list_decoder_l8/base/6_final.odb"
says = "FAIL SLVT share"
needs = ["build/polar_list_decoder_l8/results/asap7/polar_list_decoder_l8/base/6_final.odb"]

[[fault]]
name = "turned_path_memory"
build = "make fault-database fault_script=tests/faults/turn_path_memory.tcl fault_database=build/polar_list_decoder_l8/results/asap7/polar_list_decoder_l8/base/3_place.odb"
command = "make l8/check-placed"
says = "does not face the centre"
needs = ["build/polar_list_decoder_l8/results/asap7/polar_list_decoder_l8/base/3_place.odb"]

[[fault]]
name = "wide_partition"
build = "make fault-database fault_script=tests/faults/wide_partition.tcl fault_database=build/polar_list_decoder_l8/results/asap7/polar_list_decoder_l8/base/3_place.odb"
command = "make l8/check-placed"
says = "wider than the"
needs = ["build/polar_list_decoder_l8/results/asap7/polar_list_decoder_l8/base/3_place.odb"]

kind = "block"
kit = "asap7"
cells = 32000                 # twice the planned 16,000 of the top level

[limits]
ir_drop_pct = 1.5             # each partition takes the other half of 3%

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 2.0

# functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.299
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.598
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# port budgets, functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "llr_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "dci_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# port budgets, scan shift
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# sustained rate of the four decoders on 512-bit candidates
[[goal]]
figure = "bench_cycles_per_candidate"
max = 600

# outline at 52% utilization over the L of the routed top, with each partition counted at its
# die area; the figure is the bounding box, whose northeast quarter is notched out
[[goal]]
figure = "die_area_um2"
min = 186000
max = 242000

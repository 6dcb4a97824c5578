kind = "block"
kit = "asap7"
cells = 83000                 # twice the 41,538 of the trial synthesis at list size 8

[limits]
ir_drop_pct = 1.5             # the top takes the other half of 3%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 0.6
macro_mw.fakeregfile_128x64 = 0.9

# functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.299
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# one 512-bit candidate decoded in at most 2,400 cycles
[[goal]]
figure = "bench_decode_cycles"
max = 2400

# outline at 52% utilization of the routed partition: cells, taps and regfiles over the
# core, with the clock tree, scan and hold repair in
[[goal]]
figure = "die_area_um2"
min = 16000
max = 20500

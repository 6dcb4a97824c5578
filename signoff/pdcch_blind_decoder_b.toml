include = ["signoff/pdcch_blind_decoder.limits.toml", "signoff/pdcch_blind_decoder.power.toml"]
design = "build/eco/designs/pdcch_blind_decoder.json"
patience = 3

# axi_clk is clk divided by two outside the block, with the same rising edges
related_clocks = [["axi_clk", "clk"]]

# the B-stepping: the base routed top after timing-ECO rounds at 1.250 ns, with the B-stepping
# partitions
[vars]
eco_final = "build/pdcch_blind_decoder/final_b"
partition_final = "build/polar_list_decoder/final_b"
partition_views = "build/polar_list_decoder/views_b"

[files]
synth = "build/pdcch_blind_decoder/synth/netlist.v"
def = "$eco_final/final.def"
gds = "$eco_final/final.gds"

# the rounds may resize, swap Vt, buffer and clone against the base routed database, and move
# cells to make room for that; registers, ports, pins and the outline stay
[frozen]
start = "build/pdcch_blind_decoder/final/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "timing ECO of the B-stepping on the base routed database"

[[goal]]
figure = "period_ns"
max = 1.25

[[goal]]
figure = "period_axi_clk_ns"
max = 2.5

# cells added, resized or Vt-swapped and moved over all rounds, as a share of the 20,077 cells
# of the base routed top (taps, fill and macros aside); the project's count by class is the
# exact figure, this one counts a cell once for each kind of change
[[goal]]
figure = "eco_disturbance_pct"
value = "100 * (cells_added + cells_resized + cells_moved) / 20077"
max = 6

[[mode]]
name = "func"
sdc = ["build/eco/constraints/pdcch_blind_decoder.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["build/eco/constraints/pdcch_blind_decoder.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "polar_list_decoder"
lef = "$partition_views/polar_list_decoder.lef"
gds = "$partition_final/final.gds"
report = "build/signoff/polar_list_decoder_b/report.json"
lib = { slow = "$partition_views/polar_list_decoder_slow.lib", fast = "$partition_views/polar_list_decoder_fast.lib", typical = "$partition_views/polar_list_decoder_typical.lib" }

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "AXI4-Lite responses of this slave are OKAY or SLVERR (bresp) and OKAY alone (rresp)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word at a word-aligned address"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties the scan outputs low"

include = ["signoff/pdcch_blind_decoder.limits.toml", "signoff/pdcch_blind_decoder.power.toml"]
design = "build/eco_c/designs/pdcch_blind_decoder_c.json"
patience = 3

# axi_clk is clk divided by two outside the block, with the same rising edges
related_clocks = [["axi_clk", "clk"]]

# the C-stepping: the search number, a functional ECO of the B-stepping's routed top, with the
# B-stepping partitions
[vars]
eco_final = "build/pdcch_blind_decoder/final_c"
partition_final = "build/polar_list_decoder/final_b"
partition_views = "build/polar_list_decoder/views_b"

# the synthesis of the patched RTL, which the round's netlist is proved against
[files]
synth = "build/eco_c/synth/netlist.v"
def = "$eco_final/final.def"
gds = "$eco_final/final.gds"

# the round adds the counter and its gates around the B-stepping top's cells, which keep their
# places; it removes the three gates that cleared bits 55:53 of a DCI header, whose multiplexers
# take their place
[frozen]
start = "build/pdcch_blind_decoder/final_b/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_27397_", "_27398_", "_27399_"]
reason = "functional ECO of the C-stepping: the header gates of bits 53 to 55 become multiplexers of the search number"

[[goal]]
figure = "period_ns"
max = 1.25

[[goal]]
figure = "period_axi_clk_ns"
max = 2.5

# cells added, removed, resized and moved, as a share of the B-stepping top's 20,077 cells (taps,
# fill and macros aside); the project's count by class is the exact figure
[[goal]]
figure = "eco_disturbance_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / 20077"
max = 1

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

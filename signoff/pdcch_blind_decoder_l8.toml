include = ["signoff/pdcch_blind_decoder_l8.limits.toml", "signoff/pdcch_blind_decoder_l8.power.toml"]
design = "designs/pdcch_blind_decoder_l8.json"
patience = 3

# axi_clk is clk divided by two outside the block, with the same rising edges
related_clocks = [["axi_clk", "clk"]]

[files]
synth = "build/pdcch_blind_decoder_l8/synth/netlist.v"
def = "build/pdcch_blind_decoder_l8/final/final.def"
gds = "build/pdcch_blind_decoder_l8/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pdcch_blind_decoder.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pdcch_blind_decoder.sdc"]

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
name = "polar_list_decoder_l8"
lef = "build/polar_list_decoder_l8/views/polar_list_decoder_l8.lef"
gds = "build/polar_list_decoder_l8/final/final.gds"
lib = { slow = "build/polar_list_decoder_l8/views/polar_list_decoder_l8_slow.lib", fast = "build/polar_list_decoder_l8/views/polar_list_decoder_l8_fast.lib", typical = "build/polar_list_decoder_l8/views/polar_list_decoder_l8_typical.lib" }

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

# the project's own floorplan check, seen to fail on a turned partition copy
[[fault]]
name = "turned_decoder"
build = "tests/faults/turn_decoder.sh build/pdcch_blind_decoder_l8/results/asap7/pdcch_blind_decoder_l8/base/3_place.def"
command = "make l8/top-check-def"
says = "u_decoder3 is in R0, not MX"
needs = ["build/pdcch_blind_decoder_l8/results/asap7/pdcch_blind_decoder_l8/base/3_place.def"]

include = "signoff/pdcch_blind_decoder.limits.toml"
design = "designs/pdcch_blind_decoder.json"
patience = 3

[files]
synth = "build/pdcch_blind_decoder/synth/netlist.v"
def = "build/pdcch_blind_decoder/final/final.def"
gds = "build/pdcch_blind_decoder/final/final.gds"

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
name = "polar_list_decoder"
lef = "build/polar_list_decoder/views/polar_list_decoder.lef"
gds = "build/polar_list_decoder/final/final.gds"
lib = { slow = "build/polar_list_decoder/views/polar_list_decoder_slow.lib", fast = "build/polar_list_decoder/views/polar_list_decoder_fast.lib", typical = "build/polar_list_decoder/views/polar_list_decoder_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties the scan outputs low"

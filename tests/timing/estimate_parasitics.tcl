source [file join [file dirname [info script]] libraries.tcl]

# a placed level written out as sign-off lays out its own results, so that flat timing can read
# either: layout/final.v and parasitics/CORNER.spef
set platform $::env(PLATFORM_DIR)
set corner $::env(TIMING_CORNER)
set database [require_file $::env(PLACED_DATABASE)]
set output $::env(LEVEL_DIR)

read_corner_libraries $platform $corner
read_db $database
source $platform/setRC.tcl

file mkdir $output/layout $output/parasitics
write_verilog $output/layout/final.v
estimate_parasitics -placement -spef_file $output/parasitics/$corner.spef
require_file $output/parasitics/$corner.spef

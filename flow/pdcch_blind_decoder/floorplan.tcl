# the northeast quarter of the die belongs to the neighbour's LDPC input buffers
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set left [expr {[$die xMin] + [$die dx] / 2}]
set bottom [expr {[$die yMin] + [$die dy] / 2}]
set right [$die xMax]
set top [$die yMax]

# no wire or strap inside it
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $left $bottom $right $top
}

# no cell either, and none within 1.08 um of it, so that the rails of the rows beside
# the notch still meet whole M5 straps
set clearance [ord::microns_to_dbu 1.08]
set fence [list [expr {$left - $clearance}] [expr {$bottom - $clearance}] $right $top]
create_blockage -region [lmap value $fence {ord::dbu_to_microns $value}]

# scan flops
source $::env(SCAN_SWAP_TCL)

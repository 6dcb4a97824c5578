# deliberate test bug: a signal net gets a 10 um jumper on M7, a layer above the partition's
# own, beside its first pin
set database $::env(FAULT_DATABASE)
read_db $database
set block [ord::get_db_block]

set net [$block findNet {res_data[0]}]
set pin [lindex [[$block findBTerm {res_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set x [$box xMin]
set y [expr {[$box yMin] + [ord::microns_to_dbu 5.0]}]
set layer [[ord::get_db_tech] findLayer M7]

set wire [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + [ord::microns_to_dbu 10.0]}] $y
$encoder end
puts "[$net getName] has a jumper on M7 at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"

write_db $database.damaged
file rename -force $database.damaged $database

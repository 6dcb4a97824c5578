# deliberate test bug: the net into cand_valid of u_decoder0 gets a 10 um jumper on M5 across
# the middle of that copy, where the top may only route on M7
set database $::env(FAULT_DATABASE)
read_db $database
set block [ord::get_db_block]

set copy [$block findInst u_decoder0]
set net [[$copy findITerm cand_valid] getNet]
set box [$copy getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set layer [[ord::get_db_tech] findLayer M5]

set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + [ord::microns_to_dbu 10.0]}]
$encoder end
puts "[$net getName] has a jumper on M5 at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"

write_db $database.damaged
file rename -force $database.damaged $database

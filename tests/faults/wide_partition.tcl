# deliberate test bug: the die is widened by 12 um on its east side, as an outline drawn for area alone would be
set database $::env(FAULT_DATABASE)
read_db $database

set block [ord::get_db_block]
set die [$block getDieArea]
set wider [expr {[$die xMax] + [ord::microns_to_dbu 12.0]}]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] $wider [$die yMax]]
puts "die widened to [ord::dbu_to_microns [expr {$wider - [$die xMin]}]] um"

write_db $database.damaged
file rename -force $database.damaged $database

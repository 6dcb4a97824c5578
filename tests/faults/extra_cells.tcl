# deliberate test bug: buffers without loads, of FAULT_AREA um2 in all, stand on the core's first
# row, as a hold repair that ran away would leave them
set database $::env(FAULT_DATABASE)
read_db $database
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
set count [expr {int(ceil($::env(FAULT_AREA) / $area))}]
set core [$block getCoreArea]
for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $master extra_buffer_$index]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
}
puts "$count buffers of $area um2 added"

write_db $database.damaged
file rename -force $database.damaged $database

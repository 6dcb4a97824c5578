# deliberate test bug: one path memory is mirrored, so its pins face the core's edge
set database $::env(FAULT_DATABASE)
read_db $database

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        set turned [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
        set box [$inst getBBox]
        set left [$box xMin]
        set bottom [$box yMin]
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setOrient $turned
        $inst setLocation $left $bottom
        $inst setPlacementStatus $status
        puts "[$inst getName] turned to $turned"
        break
    }
}

write_db $database.damaged
file rename -force $database.damaged $database

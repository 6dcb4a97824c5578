# deliberate test bug: two cells in five take their SLVT twin, which puts the share near 40%
set database $::env(FAULT_DATABASE)
read_db $database
set db [ord::get_db]

set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
        continue
    }
    if {[incr index] % 5 >= 2} {
        continue
    }
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "$swapped cells swapped to SLVT"

write_db $database.damaged
file rename -force $database.damaged $database

set database $::env(VT_DATABASE)
set limit $::env(SLVT_LIMIT_PCT)
if {![file exists $database]} {
    puts "FAIL missing database $database"
    exit 1
}
read_db $database

# Macros, taps, fill and decap are no logic cells and are not counted.
set counts {L 0 R 0 SL 0 other 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "BLOCK" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
}
if {$cells == 0} {
    puts "FAIL no cells in $database"
    exit 1
}

puts "threshold voltages in $database"
puts [format "%-7s %8s %7s" flavour cells share]
dict for {flavour count} $counts {
    set label [expr {$flavour eq "other" ? "other" : "${flavour}VT"}]
    puts [format "%-7s %8d %6.1f%%" $label $count [expr {100.0 * $count / $cells}]]
}
puts [format "%-7s %8d" total $cells]

set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $limit} {
    puts [format "FAIL SLVT share %.1f%% is above %s%%" $share $limit]
    exit 1
}
puts [format "SLVT share %.1f%%, limit %s%%" $share $limit]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# the parent's M8 straps run every 43.2 um for each supply, VDD and VSS 21.6 um apart;
# each crossing with one of the top's M7 straps of the same net is a feed point
set m8_pitch 43.2
set m8_offsets {VDD 10.8 VSS 32.4}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set output [open $::env(FEED_POINTS) w]
foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
                continue
            }
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            lappend straps [list $x [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
        }
    }

    set points {}
    for {set y [dict get $m8_offsets $net_name]} {$y < $die_top} {set y [expr {$y + $m8_pitch}]} {
        foreach strap [lsort -real -index 0 $straps] {
            lassign $strap x bottom top
            if {$y > $bottom && $y < $top} {
                lappend points [format {["M7", %.3f, %.3f]} $x $y]
            }
        }
    }
    if {![llength $points]} {
        error "no M7 strap of $net_name crosses an M8 strap"
    }
    puts $output "sources.$net_name = \[\n    [join $points ",\n    "]\n\]"
    puts "$net_name: [llength $points] feed points on [llength $straps] M7 straps"
}
close $output

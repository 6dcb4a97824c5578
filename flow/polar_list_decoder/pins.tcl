proc place_pin_row {ports from to} {
    set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
    lassign [$tracks getGridPatternX 0] track_origin track_count track_step
    set count [llength $ports]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set index 0
    foreach port $ports {
        set x [ord::microns_to_dbu [expr {$from + $index * $step}]]
        set x [expr {$track_origin + round(double($x - $track_origin) / $track_step) * $track_step}]
        place_pin -pin_name [get_name $port] -layer M5 -location [list [ord::dbu_to_microns $x] 0] -force_to_die_boundary
        incr index
    }
}

proc bus {name width} {
    set ports {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend ports [get_ports "$name\[$bit\]"]
    }
    return $ports
}

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]

set candidate [concat [get_ports {cand_valid cand_ready cand_last}] [bus cand_data 64]]
set control [concat [get_ports {clk rst_n scan_en}] [bus scan_in 4] [bus scan_out 4]]
set result [concat [get_ports {res_valid res_ready res_last}] [bus res_data 64]]

# pin rows on the south edge
# the result stream starts past the channel buffer, which stands just east of the centre
place_pin_row $candidate [expr {0.14 * $die_width}] [expr {0.44 * $die_width}]
place_pin_row $control [expr {0.455 * $die_width}] [expr {0.50 * $die_width}]
place_pin_row $result [expr {0.62 * $die_width}] [expr {0.94 * $die_width}]

set unplaced {}
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    error "pins left unplaced: $unplaced"
}

# port delays count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
estimate_parasitics -placement

# register tree
# nets of the tree that lead back to the clock port through buffers alone, with no clock gate
set block [ord::get_db_block]
set trunk {}
set reached [list [[$block findBTerm clk] getNet]]
while {[llength $reached]} {
    set net [lindex $reached 0]
    set reached [lrange $reached 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            lappend trunk $output
            lappend reached $output
        }
    }
}

# mean late arrival at the register clock pins, clock gates and regfiles left out
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[string match SDFH* [$master getName]]} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "clock tree: mean arrival at %d registers %.1f ps" [llength $arrivals] $mean]

# regfile clock buffers
# each regfile gets one or two buffers, fed from whichever of the nearest register-tree nets
# brings its clock pins closest to the mean arrival, so the regfiles are clocked with their flops;
# the first buffer stands where it taps the tree, so that the long wire loads no tree net
proc clock_buffer {name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    return $buffer
}
set regfiles {}
foreach iterm $::regfile_clock_pins {
    dict lappend regfiles [[$iterm getInst] getName] $iterm
}
set index 0
dict for {name pins} $regfiles {
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set last [clock_buffer clkbuf_regfile_${index}_1 $pin_x $pin_y]
    set first [clock_buffer clkbuf_regfile_${index}_0 $pin_x $pin_y]
    incr index
    foreach iterm $pins {
        $iterm connect [[$last findITerm Y] getNet]
    }

    set nearest {}
    foreach net $trunk {
        set distance {}
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            set span [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance eq {} || $span < $distance} {
                set distance $span
                set tap [list $x $y]
            }
        }
        lappend nearest [list $distance $net $tap]
    }
    set nearest [lsort -integer -index 0 $nearest]

    set best {}
    foreach candidate [lrange $nearest 0 11] {
        lassign $candidate distance net tap
        foreach stages {1 2} {
            if {$stages == 1} {
                $last setLocation {*}$tap
                [$last findITerm A] connect $net
            } else {
                $last setLocation $pin_x $pin_y
                $first setLocation {*}$tap
                [$first findITerm A] connect $net
                [$last findITerm A] connect [[$first findITerm Y] getNet]
            }
            estimate_parasitics -placement
            set gap [expr {abs([get_property [get_pins $name/rclk] arrival_max_rise] - $mean)}]
            if {$best eq {} || $gap < [lindex $best 0]} {
                set best [list $gap $net $tap $stages $distance]
            }
            [$first findITerm A] disconnect
            [$last findITerm A] disconnect
        }
    }
    lassign $best gap net tap stages distance
    if {$stages == 1} {
        $last setLocation {*}$tap
        [$last findITerm A] connect $net
        set unused [[$first findITerm Y] getNet]
        odb::dbInst_destroy $first
        odb::dbNet_destroy $unused
    } else {
        $last setLocation $pin_x $pin_y
        $first setLocation {*}$tap
        [$first findITerm A] connect $net
        [$last findITerm A] connect [[$first findITerm Y] getNet]
    }
    puts [format "clock tree: %s on %s through %d buffers, %.1f um away, %.1f ps from the mean" \
        $name [$net getName] $stages [ord::dbu_to_microns $distance] $gap]
}
global_connect
estimate_parasitics -placement
report_clock_skew

# repair and legalization
source [file join [file dirname [file dirname [info script]]] common scan_order.tcl]
estimate_parasitics -placement

# setup only: hold is repaired once the routes are extracted
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

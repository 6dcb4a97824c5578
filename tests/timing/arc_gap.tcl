source [file join [file dirname [info script]] libraries.tcl]

set level $::env(DESIGN_NAME)
set session $::env(ARC_GAP_SESSION)
set report_dir $::env(ARC_GAP_DIR)
file mkdir $report_dir

# libraries
# The flow session reads both corners as the flow's own stages do, so the fast libraries are
# matched against the slow ones that were linked first. The single session reads the fast
# libraries alone, as sign-off does.
if {$session eq "flow"} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach library $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner [require_file $library]
        }
    }
    set scene [list -corner fast]
} elseif {$session eq "single"} {
    foreach library $::env(FAST_LIB_FILES) {
        read_liberty [require_file $library]
    }
    set scene {}
} else {
    error "unknown session $session"
}

# routed database
read_db [require_file $::env(RESULTS_DIR)/6_final.odb]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [require_file $::env(SDC_FILE)]
set spef $::env(ARC_GAP_SPEF)
read_spef [require_file $spef]

# worst hold path at every endpoint
# Each endpoint keeps its start and the pins of its worst path, so that the two sessions' paths
# can be told apart once the warning has named its cells.
set slacks [dict create]
set routes [dict create]
foreach path [find_timing_paths -path_delay min {*}$scene -group_path_count 10000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
        error "hold slack '$slack' at $endpoint is no number"
    }
    if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
        dict set slacks $endpoint $slack
        set pins [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
        dict set routes $endpoint [list [get_full_name [get_property $path startpoint]] $pins]
    }
}
if {[dict size $slacks] == 0} {
    error "no hold endpoint in $level"
}

set table_file $report_dir/$session.tsv
set table [open $table_file w]
dict for {endpoint slack} $slacks {
    lassign [dict get $routes $endpoint] start pins
    puts $table [join [list $endpoint [format %.3f $slack] $start [join $pins " "]] \t]
}
close $table
puts "$session session: [dict size $slacks] hold endpoints at the fast corner, written to $table_file"

if {$session eq "flow"} {
    exit 0
}

# cells that the fast library's warning names
# Every STA-1122 line of the flow session names one master and the input pin of the arc.
set flow_log [require_file $::env(ARC_GAP_FLOW_LOG)]
set channel [open $flow_log]
set log_text [read $channel]
close $channel
if {![regexp {flow session: \d+ hold endpoints} $log_text]} {
    error "$flow_log does not end with the flow session's endpoint count"
}
set named [dict create]
foreach line [split $log_text \n] {
    if {![string match *STA-1122* $line]} {
        continue
    }
    if {![regexp {STA-1122\] ([^/ ]+)/(\S+) (\S+) to (\S+): the linked cell has no such group} $line -> library master from to]} {
        error "unparsed warning in $flow_log: $line"
    }
    dict set named $master library $library
    dict lappend named $master pins $from
}

set counts [dict create]
foreach master [dict keys $named] {
    dict set counts $master 0
}
foreach instance [[ord::get_db_block] getInsts] {
    set master [[$instance getMaster] getName]
    if {[dict exists $counts $master]} {
        dict incr counts $master
    }
}

# input pins of those cells, with and without a passed-by arc
set named_pins [dict create]
set other_pins [dict create]
dict for {master fields} $named {
    set arc_pins [lsort -unique [dict get $fields pins]]
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            set name [get_full_name $pin]
            if {[lindex [split $name /] end] in $arc_pins} {
                dict set named_pins $name 1
            } else {
                dict set other_pins $name 1
            }
        }
    }
}

proc passes_any {pins set} {
    foreach pin $pins {
        if {[dict exists $set $pin]} {
            return 1
        }
    }
    return 0
}

# The port budgets take their reference register from the clock arrivals of every corner that
# is read, so a path from or to a port moves with the libraries even where its cells do not.
proc cause_of {endpoint start pins named_pins other_pins} {
    if {[passes_any $pins $named_pins]} {
        return "named pin"
    }
    if {[string first / $start] < 0 || [string first / $endpoint] < 0} {
        return port
    }
    if {[passes_any $pins $other_pins]} {
        return "other pin of a named cell"
    }
    return unexplained
}

# slack of the flow session against this one
set flow_file [require_file $report_dir/flow.tsv]
set channel [open $flow_file]
set flow_text [read $channel]
close $channel
set flow_slacks [dict create]
set flow_routes [dict create]
foreach line [split $flow_text \n] {
    if {$line eq ""} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 4 || ![regexp {^-?[0-9]+\.[0-9]+$} [lindex $fields 1]]} {
        error "unparsed line in $flow_file: $line"
    }
    lassign $fields endpoint slack start pins
    dict set flow_slacks $endpoint $slack
    dict set flow_routes $endpoint [list $start [split $pins " "]]
}
if {[dict size $flow_slacks] != [dict size $slacks]} {
    error "the flow session timed [dict size $flow_slacks] hold endpoints and this one [dict size $slacks]"
}

# A difference under 0.01 ps is rounding in the delay calculation.
set differing {}
dict for {endpoint slack} $slacks {
    if {![dict exists $flow_slacks $endpoint]} {
        error "$endpoint has no hold slack in $flow_file"
    }
    set flow_slack [dict get $flow_slacks $endpoint]
    set difference [expr {$flow_slack - $slack}]
    if {abs($difference) < 0.01} {
        continue
    }
    lassign [dict get $routes $endpoint] start pins
    lassign [dict get $flow_routes $endpoint] flow_start flow_pins
    set cause [cause_of $endpoint $start [concat $pins $flow_pins] $named_pins $other_pins]
    lappend differing [list $endpoint $flow_slack $slack $difference $cause]
}
set differing [lsort -real -index 2 $differing]

set report_file $report_dir/$level.txt
set report [open $report_file w]
puts $report "hold at the fast corner of $level, func mode, parasitics $spef"
puts $report "flow: slow and fast libraries read as the flow reads them; single: fast libraries alone"
puts $report "a slack difference is flow minus single, in ps"
puts $report ""
puts $report "cells that STA-1122 names"
puts $report [format "  %-24s %-40s %-6s %6s" master library pins cells]
foreach master [lsort [dict keys $counts]] {
    puts $report [format "  %-24s %-40s %-6s %6d" $master [dict get $named $master library] \
        [join [lsort -unique [dict get $named $master pins]] ,] [dict get $counts $master]]
}
puts $report [format "  %-72s %6d" total [tcl::mathop::+ 0 {*}[dict values $counts]]]
puts $report ""
puts $report [format "hold endpoints %d, of which %d differ by 0.01 ps or more" [dict size $slacks] [llength $differing]]
puts $report [format "  %-28s %6s %12s %14s %14s" cause endpoints "worst single" "largest +diff" "largest -diff"]
foreach cause {"named pin" port "other pin of a named cell" unexplained} {
    set group [lsearch -all -inline -index 4 -exact $differing $cause]
    if {[llength $group] == 0} {
        puts $report [format "  %-28s %6d" $cause 0]
        continue
    }
    set differences [lmap entry $group {lindex $entry 3}]
    puts $report [format "  %-28s %6d %12.2f %14.2f %14.2f" $cause [llength $group] [lindex $group 0 2] \
        [tcl::mathfunc::max 0 {*}$differences] [tcl::mathfunc::min 0 {*}$differences]]
}
set optimistic {}
foreach entry $differing {
    if {[lindex $entry 3] > 0} {
        lappend optimistic $entry
    }
}
if {[llength $optimistic] > 0} {
    puts $report [format "the flow reads more hold at %d endpoints, worst single %.2f ps, largest difference %.2f ps" \
        [llength $optimistic] [lindex $optimistic 0 2] [tcl::mathfunc::max {*}[lmap entry $optimistic {lindex $entry 3}]]]
} else {
    puts $report "the flow reads more hold at no endpoint"
}
puts $report ""
puts $report [format "  %-64s %9s %9s %9s  %s" endpoint flow single difference cause]
foreach entry $differing {
    lassign $entry endpoint flow_slack slack difference cause
    puts $report [format "  %-64s %9.2f %9.2f %9.2f  %s" $endpoint $flow_slack $slack $difference $cause]
}
close $report

set channel [open $report_file]
puts [read $channel]
close $channel

# an end that meets hold as the flow reads it and misses it as sign-off reads it is one that the
# flow's repair cannot see
set hidden [lmap entry $differing {expr {[lindex $entry 2] < 0 && [lindex $entry 1] >= 0 ? [lindex $entry 0] : [continue]}}]
if {[llength $hidden] > 0} {
    error "[llength $hidden] hold ends of $level miss at the fast corner alone and meet in the flow's reading, first [lindex $hidden 0]"
}

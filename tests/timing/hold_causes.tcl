source [file join [file dirname [info script]] libraries.tcl]

set level $::env(HOLD_LEVEL)
set level_dir $::env(HOLD_LEVEL_DIR)
set sdc $::env(HOLD_SDC)
set partitions $::env(HOLD_PARTITIONS)
set report_file $::env(HOLD_REPORT)
file mkdir [file dirname $report_file]

# hold is signed off at the fast corner alone, with each partition through its fast view
read_corner_libraries $::env(PLATFORM_DIR) fast
foreach partition $partitions {
    read_liberty [require_file $::env(HOLD_VIEWS)/${partition}_fast.lib]
}
with_output_to_variable units {report_units}
if {![regexp -line {^\s*time 1ps$} $units]} {
    error "the time unit of the session is not 1 ps, which the SDC is written in"
}

read_verilog [require_file $level_dir/layout/final.v]
link_design $level
set spef [require_file $level_dir/parasitics/FF.spef]
read_spef $spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [require_file $sdc]
if {[llength [all_clocks]] == 0} {
    error "$sdc defines no clock"
}

# the hold buffers, each with parasitics on both of its nets
# A buffer that the netlist and the SPEF name differently leaves its nets without a driver or a
# load in the parasitics, so its delays would come from wire load alone.
set buffers [get_cells hold*]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
        dict set unannotated $name 1
    }
}
foreach cell $buffers {
    foreach pin [get_pins -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            error "hold buffer [get_full_name $cell] has its pin [get_full_name $pin] unconnected"
        }
        foreach name [list [get_full_name $pin] [get_full_name $net]] {
            if {[dict exists $unannotated $name]} {
                error "hold buffer [get_full_name $cell]: $name has no parasitics in $spef, so the netlist and the SPEF do not match"
            }
        }
    }
}

# source latencies, hold uncertainties of each clock and each crossing, and input delay references
# as the session holds them
set effective [file rootname $report_file].sdc
write_sdc $effective
set channel [open $effective]
set lines [split [read $channel] \n]
close $channel
set source_latency {}
set uncertainty {}
set crossing_uncertainty {}
set references {}
foreach line $lines {
    if {[regexp {^create_clock} $line]} {
        if {![regexp {^create_clock -name \S+ -period [0-9.]+( -waveform \{0\.0+ [0-9.]+\})? } $line]} {
            error "clock that does not rise at time 0, or unparsed line in $effective: $line"
        }
    } elseif {[regexp {^set_clock_latency} $line]} {
        if {![regexp {^set_clock_latency -source (-early|-late) (-?[0-9.]+) \[get_clocks \{(\S+)\}\]$} $line -> side value clock]} {
            error "unparsed line in $effective: $line"
        }
        dict set source_latency $clock $side $value
    } elseif {[regexp {^set_clock_uncertainty -(?:rise_|fall_)?from } $line]} {
        if {![regexp {^set_clock_uncertainty -(rise_|fall_)?from \[get_clocks \{(\S+)\}\] -(rise_|fall_)?to \[get_clocks \{(\S+)\}\]\s+(-setup |-hold )?([0-9.]+)$} \
            $line -> launch_edge launch capture_edge capture check value]} {
            error "unparsed line in $effective: $line"
        }
        if {$check eq "-setup "} {
            continue
        }
        set edges {rise_ rise fall_ fall {} {rise fall}}
        foreach launch_transition [dict get $edges $launch_edge] {
            foreach capture_transition [dict get $edges $capture_edge] {
                dict set crossing_uncertainty [list $launch $capture $launch_transition $capture_transition] $value
            }
        }
    } elseif {[regexp {^set_clock_uncertainty} $line]} {
        if {![regexp {^set_clock_uncertainty (-setup |-hold )?([0-9.]+) (\S+)$} $line -> check value clock]} {
            error "unparsed line in $effective: $line"
        }
        if {$check ne "-setup "} {
            dict set uncertainty $clock $value
        }
    } elseif {[regexp {^set_(input|output)_delay} $line]} {
        if {![regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] (-min|-max)( -add_delay)?(?: -reference_pin \[get_pins \{(.+)\}\])? \[get_ports \{(.+)\}\]$} \
            $line -> direction value clock side add reference port]} {
            error "unparsed line in $effective: $line"
        }
        if {$side eq "-min"} {
            dict set references $port [list $clock $reference]
        }
    }
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $uncertainty $name]} {
        error "$name has no hold uncertainty in $sdc"
    }
    foreach side {-early -late} {
        if {![dict exists $source_latency $name $side]} {
            dict set source_latency $name $side 0.0
        }
    }
}

set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap pin [get_property $clock sources] {get_full_name $pin}]
}

proc ps {seconds} {
    expr {$seconds * 1e12}
}

# the earliest or latest rising arrival of a clock at a pin, and the pins of its path back to
# the clock port, port first
proc clock_arrival {pin clock side} {
    set best ""
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} {
                continue
            }
            set time [ps [$path arrival]]
            if {$best eq "" || ($side eq "min" ? $time < [lindex $best 0] : $time > [lindex $best 0])} {
                set best [list $time [lreverse [lmap step [$path pins] {get_full_name $step}]]]
            }
        }
        $paths finish
    }
    if {$best eq ""} {
        error "no rising $clock arrival ($side) at [get_full_name $pin]"
    }
    return $best
}

proc pin_kind {pin partitions} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set reference [get_property [get_property $pin instance] ref_name]
    if {$reference in $partitions} {
        return partition
    }
    foreach {pattern kind} {fakeram* bank fakeregfile* regfile ICG* "clock gate"} {
        if {[string match $pattern $reference]} {
            return $kind
        }
    }
    return register
}

proc is_hold_buffer {pin} {
    expr {![$pin is_top_level_port] && [string match hold* [get_full_name [get_property $pin instance]]]}
}

# worst hold path of each endpoint, derated
proc trace_endpoint {pin} {
    global references partitions clock_ports
    set name [get_full_name $pin]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        return [dict create constant 1]
    }
    set worst ""
    foreach end [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1 -slack_max 1e30] {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        error "no hold path ends at $name, though a hold buffer feeds it"
    }
    set record [dict create constant 0 endpoint $name]
    dict set record slack [ps [$worst slack]]
    dict set record arrival [ps [$worst data_arrival_time]]
    dict set record required [ps [$worst data_required_time]]
    dict set record capture_arrival [ps [$worst target_clk_arrival]]
    dict set record credit [expr {-[ps [$worst check_crpr]]}]
    dict set record hold_time [ps [$worst margin]]
    dict set record launch_clock [get_name [get_property $worst startpoint_clock]]
    dict set record capture_clock [get_name [get_property $worst endpoint_clock]]

    # launch clock pin, a register's or an input delay's reference
    set data_pins [lreverse [[$worst path] pins]]
    set launch_pin ""
    foreach step $data_pins {
        if {![sta::is_clock $step] && [get_full_name $step] ni $clock_ports} {
            break
        }
        set launch_pin $step
    }
    if {$launch_pin eq ""} {
        set start [lindex $data_pins 0]
        set port [get_full_name $start]
        if {![$start is_top_level_port] || ![dict exists $references $port]} {
            error "the hold path to $name starts at $port, which is neither clocked nor an input with a delay"
        }
        lassign [dict get $references $port] clock reference
        if {$reference eq ""} {
            error "the input delay of $port has no reference pin, so its launch clock path is unknown"
        }
        set launch_pin [get_pins $reference]
        dict set record start_kind port
    } else {
        dict set record start_kind [pin_kind [lindex $data_pins [expr {[lsearch -exact $data_pins $launch_pin] + 1}]] $partitions]
    }
    dict set record launch_pin [get_full_name $launch_pin]
    lassign [clock_arrival $launch_pin [dict get $record launch_clock] min] launch_arrival launch_path
    dict set record launch_arrival $launch_arrival

    set capture_path [lreverse [lmap step [[$worst target_clk_path] pins] {get_full_name $step}]]
    dict set record capture_pin [lindex $capture_path end]
    dict set record end_kind [pin_kind $pin $partitions]

    # last pin that both clock paths share
    set common ""
    foreach launch_step $launch_path capture_step $capture_path {
        if {$launch_step ne $capture_step} {
            break
        }
        set common $launch_step
    }
    dict set record common $common
    if {$common ne ""} {
        dict set record common_early [lindex [clock_arrival [get_pins $common] [dict get $record launch_clock] min] 0]
        dict set record common_late [lindex [clock_arrival [get_pins $common] [dict get $record launch_clock] max] 0]
    }

    # delay of the hold buffers on the path, each cell with its output wire
    set points [lmap point [get_property $worst points] {list [get_property $point pin] [get_property $point arrival]}]
    set buffered 0.0
    for {set index 0} {$index + 2 < [llength $points]} {incr index} {
        lassign [lindex $points $index] step time
        if {[get_property $step direction] ne "input" || ![is_hold_buffer $step]} {
            continue
        }
        lassign [lindex $points [expr {$index + 1}]] output
        if {[get_property $output instance] ne [get_property $step instance]} {
            error "the hold path to $name leaves [get_full_name $step] elsewhere than through its buffer"
        }
        set buffered [expr {$buffered + [lindex $points [expr {$index + 2}] 1] - $time}]
    }
    dict set record buffered $buffered
    return $record
}

# endpoints of each buffer
set endpoints {}
set served {}
foreach cell $buffers {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set names {}
    set reached [get_fanout -from $output -endpoints_only]

    # Case analysis on scan_en stops the walk at a buffer of the scan enable net, whose endpoints
    # are then found over every arc and must all be constant.
    if {[llength $reached] == 0} {
        set reached [get_fanout -from $output -endpoints_only -trace_arcs all]
        foreach pin $reached {
            if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
                error "hold buffer [get_full_name $cell] reaches [get_full_name $pin] only through arcs that func mode disables"
            }
        }
    }
    foreach pin $reached {
        set name [get_full_name $pin]
        if {![dict exists $endpoints $name]} {
            dict set endpoints $name [trace_endpoint $pin]
        }
        lappend names $name
    }
    if {[llength $names] == 0} {
        error "hold buffer [get_full_name $cell] reaches no endpoint"
    }
    dict set served [get_full_name $cell] $names
}

# underated clock arrivals
unset_timing_derate
set components {skew ocv source uncertainty hold_time}
dict for {name record} $endpoints {
    if {[dict get $record constant]} {
        continue
    }
    set launch_clock [dict get $record launch_clock]
    set capture_clock [dict get $record capture_clock]
    set early_source [dict get $source_latency $launch_clock -early]
    set late_source [dict get $source_latency $capture_clock -late]
    set launch_arrival [dict get $record launch_arrival]
    set capture_arrival [dict get $record capture_arrival]
    set credit [dict get $record credit]

    # The uncertainty of a crossing holds the port skew limit on top of the clock's own, so the
    # excess is counted as source. Only rising edges are looked up, which the closure check holds.
    set plain_uncertainty [dict get $uncertainty $capture_clock]
    set pair_uncertainty $plain_uncertainty
    if {[dict exists $crossing_uncertainty [list $launch_clock $capture_clock rise rise]]} {
        set pair_uncertainty [dict get $crossing_uncertainty [list $launch_clock $capture_clock rise rise]]
    }

    set closure [expr {[dict get $record required] - $capture_arrival - $pair_uncertainty \
        + $credit - [dict get $record hold_time]}]
    if {abs($closure) > 0.01} {
        error [format "hold requirement at %s does not split into clock, uncertainty and hold time (%.3f ps left)" $name $closure]
    }

    set launch_plain [expr {[lindex [clock_arrival [get_pins [dict get $record launch_pin]] $launch_clock min] 0] - $early_source}]
    set capture_plain [expr {[lindex [clock_arrival [get_pins [dict get $record capture_pin]] $capture_clock max] 0] - $late_source}]
    set common [dict get $record common]
    set common_plain 0.0
    if {$common ne ""} {
        set common_plain [expr {[lindex [clock_arrival [get_pins $common] $launch_clock min] 0] - $early_source}]
    }

    # The reconvergence credit holds the source latency too where both sides share the port, so
    # it is split into that and the derate on the common part.
    set network_credit 0.0
    set source_credit 0.0
    if {$credit > 0.001} {
        if {$common eq ""} {
            error [format "%s has a reconvergence credit of %.3f ps but no common clock pin" $name $credit]
        }
        set network_credit [expr {([dict get $record common_late] - $late_source) - ([dict get $record common_early] - $early_source)}]
        set source_credit [expr {$credit - $network_credit}]
        if {abs($source_credit) > 0.05 && abs($source_credit - ($late_source - $early_source)) > 0.05} {
            error [format "the reconvergence credit at %s (%.3f ps) matches neither its common pin %s nor its source latency" $name $credit $common]
        }
    }

    set skew [expr {$capture_plain - $launch_plain}]
    dict set record skew $skew
    dict set record ocv [expr {($capture_arrival - $late_source) - ($launch_arrival - $early_source) - $network_credit - $skew}]
    dict set record source [expr {$late_source - $early_source - $source_credit + $pair_uncertainty - $plain_uncertainty}]
    dict set record uncertainty $plain_uncertainty
    dict set record common_arrival $common_plain
    dict set record launch_below [expr {$launch_plain - $common_plain}]
    dict set record capture_below [expr {$capture_plain - $common_plain}]
    set requirement [expr {[dict get $record required] - $launch_arrival}]
    set own [expr {[dict get $record arrival] - $launch_arrival - [dict get $record buffered]}]
    set padding [expr {$requirement - $own}]
    dict set record requirement $requirement
    dict set record own $own
    dict set record padding $padding

    set cause none
    if {$padding > 0} {
        set largest 0.0
        foreach component $components {
            if {[dict get $record $component] > $largest} {
                set largest [dict get $record $component]
                set cause $component
            }
        }
    }
    dict set record cause $cause
    dict set record without_ocv [expr {$padding - [dict get $record ocv] > 0}]
    dict set record without_skew [expr {$padding - [dict get $record skew] > 0}]
    dict set record pair "$launch_clock [dict get $record start_kind] -> $capture_clock [dict get $record end_kind]"
    dict set endpoints $name $record
}

# each buffer under its worst endpoint
set areas {}
set rows {}
dict for {buffer names} $served {
    set worst ""
    foreach name $names {
        set record [dict get $endpoints $name]
        if {[dict get $record constant]} {
            continue
        }
        if {$worst eq "" || [dict get $record padding] > [dict get $worst padding]} {
            set worst $record
        }
    }
    set reference [get_property [get_cells $buffer] ref_name]
    if {![dict exists $areas $reference]} {
        dict set areas $reference [get_property [lindex [get_lib_cells */$reference] 0] area]
    }
    set area [dict get $areas $reference]
    if {$worst eq ""} {
        lappend rows [list $buffer "constant in func mode" none $area 0 0 ""]
        continue
    }
    set needed [expr {[dict get $worst padding] > 0}]
    set without_ocv 0
    set without_skew 0
    foreach name $names {
        set record [dict get $endpoints $name]
        if {![dict get $record constant]} {
            set without_ocv [expr {$without_ocv || [dict get $record without_ocv]}]
            set without_skew [expr {$without_skew || [dict get $record without_skew]}]
        }
    }
    lappend rows [list $buffer [dict get $worst pair] [dict get $worst cause] $area \
        [expr {$needed && $without_ocv}] [expr {$needed && $without_skew}] [dict get $worst endpoint]]
}

# report
set report [open $report_file w]
puts $report "hold buffers of $level by cause, func mode at FF, from $level_dir"
puts $report "each buffer counted once under the endpoint that needs the most padding; times in ps"
puts $report ""

set total_area 0.0
set table {}
set table_area {}
foreach row $rows {
    lassign $row buffer pair cause area
    set key [list $pair $cause]
    dict incr table $key
    dict set table_area $key [expr {([dict exists $table_area $key] ? [dict get $table_area $key] : 0) + $area}]
    set total_area [expr {$total_area + $area}]
}
puts $report [format "%-48s %-12s %7s %10s" "clock pair" cause buffers "area um2"]
foreach key [lsort -index 0 [dict keys $table]] {
    puts $report [format "%-48s %-12s %7d %10.2f" {*}$key [dict get $table $key] [dict get $table_area $key]]
}
puts $report [format "%-61s %7d %10.2f" total [llength $rows] $total_area]

# mean components per clock pair, over the buffers' worst endpoints
set columns {common_arrival launch_below capture_below skew ocv source uncertainty hold_time requirement own buffered padding}
puts $report ""
puts $report "mean of each component per clock pair, over the worst endpoint of every buffer"
puts $report [format "%-48s %7s %8s %8s %8s %7s %7s %7s %7s %7s %8s %7s %7s %7s" "clock pair" buffers \
    common launch capture skew ocv source uncert hold require own buffers padding]
set pairs {}
foreach row $rows {
    lassign $row buffer pair cause area still_ocv still_skew endpoint
    if {$endpoint ne ""} {
        dict lappend pairs $pair $endpoint
    }
}
foreach pair [lsort [dict keys $pairs]] {
    set names [dict get $pairs $pair]
    set means {}
    foreach column $columns {
        set sum 0.0
        foreach name $names {
            set sum [expr {$sum + [dict get $endpoints $name $column]}]
        }
        lappend means [expr {$sum / [llength $names]}]
    }
    puts $report [format "%-48s %7d %8.1f %8.1f %8.1f %8.1f %7.1f %7.1f %7.1f %7.1f %7.1f %8.1f %7.1f %7.1f" $pair [llength $names] {*}$means]
}

# buffers left at zero OCV on the non-common part, and at zero skew
puts $report ""
puts $report "buffers whose endpoints need padding, and those still needing it without OCV or without skew"
puts $report [format "%-48s %7s %9s %13s %13s" "clock pair" buffers "padding" "without OCV" "without skew"]
set sums {}
foreach row $rows {
    lassign $row buffer pair cause area still_ocv still_skew
    dict incr sums "$pair count"
    if {$cause ne "none" && $pair ne "constant in func mode"} {
        dict incr sums "$pair needed"
    }
    dict incr sums "$pair ocv" $still_ocv
    dict incr sums "$pair skew" $still_skew
}
set totals {0 0 0 0}
foreach pair [lsort -unique [lmap row $rows {lindex $row 1}]] {
    set counts [lmap field {count needed ocv skew} {expr {[dict exists $sums "$pair $field"] ? [dict get $sums "$pair $field"] : 0}}]
    puts $report [format "%-48s %7d %9d %13d %13d" $pair {*}$counts]
    set totals [lmap total $totals count $counts {expr {$total + $count}}]
}
puts $report [format "%-48s %7d %9d %13d %13d" total {*}$totals]
lassign $totals count needed still_ocv still_skew
puts $report [format "buffers that would go at zero OCV on the non-common part: %d, at zero skew: %d" \
    [expr {$needed - $still_ocv}] [expr {$needed - $still_skew}]]

# worst endpoints
puts $report ""
puts $report "20 endpoints that need the most padding"
set ranked {}
dict for {name record} $endpoints {
    if {![dict get $record constant]} {
        lappend ranked [list [dict get $record padding] $name]
    }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 19] {
    set record [dict get $endpoints [lindex $entry 1]]
    puts $report "[dict get $record endpoint] ([dict get $record pair]), launched at [dict get $record launch_pin]"
    puts $report [format "  common %s at %.1f, below it launch %.1f capture %.1f; skew %.1f ocv %.1f source %.1f uncertainty %.1f hold %.1f" \
        [expr {[dict get $record common] eq "" ? "none" : [dict get $record common]}] \
        [dict get $record common_arrival] [dict get $record launch_below] [dict get $record capture_below] \
        [dict get $record skew] [dict get $record ocv] [dict get $record source] [dict get $record uncertainty] [dict get $record hold_time]]
    puts $report [format "  requirement %.1f own delay %.1f hold buffers %.1f padding %.1f slack %.1f cause %s" \
        [dict get $record requirement] [dict get $record own] [dict get $record buffered] [dict get $record padding] \
        [dict get $record slack] [dict get $record cause]]
}
close $report

# every buffer, for lookups
set channel [open [file rootname $report_file].tsv w]
puts $channel [join {buffer "clock pair" cause area "needs padding without OCV" "needs padding without skew" "worst endpoint" padding} \t]
foreach row $rows {
    set endpoint [lindex $row 6]
    set padding [expr {$endpoint eq "" ? "" : [format %.1f [dict get $endpoints $endpoint padding]]}]
    puts $channel [join [concat [lrange $row 0 2] [format %.4f [lindex $row 3]] [lrange $row 4 6] $padding] \t]
}
close $channel
puts [exec cat $report_file]

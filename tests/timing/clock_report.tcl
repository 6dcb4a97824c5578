source [file join [file dirname [info script]] load_flat.tcl]

set top $::env(TOP_NAME)
set partition $::env(PARTITION_NAME)
set platform $::env(PLATFORM_DIR)
set corner $::env(TIMING_CORNER)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

read_corner_libraries $platform $corner

# one level's database from the clock tree on, with its extracted parasitics where given, or
# both levels' final netlists linked flat
if {[info exists ::env(CLOCK_DATABASE)] && $::env(CLOCK_DATABASE) ne ""} {
    read_db [require_file $::env(CLOCK_DATABASE)]
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_sdc [require_file $::env(CLOCK_SDC)]
    set source $::env(CLOCK_DATABASE)
    if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
        read_spef [require_file $::env(CLOCK_SPEF)]
        append source " with $::env(CLOCK_SPEF)"
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
        append source " with parasitics estimated from placement"
    }
    set own [[ord::get_db_block] getName]
    set copies {}
} else {
    set top_dir $::env(TOP_LEVEL_DIR)
    set partition_dir $::env(PARTITION_LEVEL_DIR)
    read_flat_netlists $top_dir $partition_dir
    set copies [link_flat_mode $top $partition func $::env(TOP_SDC) $corner $top_dir $partition_dir 1]
    set source "$top_dir and $partition_dir"
    set own $top
}

# A register's arrival is taken midway between its early and late clock arrival at its rising
# edge, as the port budgets count it. Clock gates and macros are no sinks of the tree.
proc rising_arrival {pin clock} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return [list $early $late [expr {($early + $late) / 2.0}]]
    }
    return {}
}

proc is_tree_sink {pin} {
    set instance [get_property $pin instance]
    if {[string match fake* [get_property $instance ref_name]]} {
        return 0
    }
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
        if {[get_property $output is_clock]} {
            return 0
        }
    }
    return 1
}

proc level_of {name own copies} {
    foreach copy $copies {
        if {[string match $copy/* $name]} {
            return $copy
        }
    }
    return $own
}

proc summary_line {label values} {
    if {[llength $values] == 0} {
        return [format "  %-36s %9d" $label 0]
    }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "  %-36s %9d %9.1f %9.1f %9.1f %9.1f" $label [llength $values] \
        [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# the clock pin of the register that a data pin belongs to
proc register_clock_pin {pin} {
    foreach candidate [get_pins -of_objects [get_property $pin instance]] {
        if {[get_property $candidate is_register_clock]} {
            return [get_full_name $candidate]
        }
    }
    return ""
}

proc registers_behind {objects} {
    set found {}
    foreach pin [get_fanout -from $objects -endpoints_only] {
        set clock_pin [register_clock_pin $pin]
        if {$clock_pin ne ""} {
            dict set found $clock_pin 1
        }
    }
    return [dict keys $found]
}

proc registers_ahead {objects} {
    set found {}
    foreach pin [get_fanin -to $objects -startpoints_only] {
        if {[get_property $pin is_register_clock]} {
            dict set found [get_full_name $pin] 1
        }
    }
    return [dict keys $found]
}

# Every skew is held to the 30 ps that bounds the tree builder at both levels: the registers of
# one level, the mean of each partition copy against the top's own registers, and the registers
# on each side of a crossing between the clocks.
set skew_limit 30.0

set failures {}
set report_file $report_dir/clocks_$corner.txt
set report [open $report_file w]
puts $report "clock arrivals at $corner, from $source"
puts $report "times in ps; an arrival is midway between the early and late arrival at the rising edge"

set clock_names [lmap object [all_clocks] {get_name $object}]
set clock_ports {}
foreach object [all_clocks] {
    lappend clock_ports {*}[lmap pin [get_property $object sources] {get_full_name $pin}]
}

foreach clock $clock_names {
    if {![get_property [get_clocks $clock] is_propagated]} {
        lappend failures "$clock is not propagated, so there is no clock tree to report"
        continue
    }
    set period [get_property [get_clocks $clock] period]

    # arrivals at every sink
    set arrival [dict create]
    set early_values {}
    set late_values {}
    set macro_values {}
    set unclocked 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set times [rising_arrival $pin $clock]
        if {$times eq ""} {
            incr unclocked
            continue
        }
        if {![is_tree_sink $pin]} {
            if {[string match fake* [get_property [get_property $pin instance] ref_name]]} {
                lappend macro_values [lindex $times 2]
            }
            continue
        }
        dict set arrival [get_full_name $pin] [lindex $times 2]
        lappend early_values [lindex $times 0]
        lappend late_values [lindex $times 1]
    }
    if {[dict size $arrival] == 0} {
        lappend failures "$clock reaches no register"
        continue
    }
    set all_values [dict values $arrival]
    set mean [expr {[tcl::mathop::+ {*}$all_values] / [llength $all_values]}]

    puts $report ""
    puts $report [format "clock %s, period %.1f ps" $clock $period]
    puts $report [format "  insertion delay %.1f ps (mean), earliest early arrival %.1f ps, latest late arrival %.1f ps" \
        $mean [tcl::mathfunc::min {*}$early_values] [tcl::mathfunc::max {*}$late_values]]
    if {$unclocked > 0} {
        puts $report "  $unclocked register clock pins without a rising arrival of $clock"
    }
    puts $report [format "  %-36s %9s %9s %9s %9s %9s" sinks count earliest mean latest skew]
    puts $report [summary_line "every register" $all_values]
    set level_means {}
    foreach level [concat $own $copies] {
        set values {}
        dict for {pin time} $arrival {
            if {[level_of $pin $own $copies] eq $level} {
                lappend values $time
            }
        }
        if {[llength $values] > 0 || $level eq $own} {
            puts $report [summary_line "registers of $level" $values]
        }
        if {[llength $values] == 0} {
            continue
        }
        dict set level_means $level [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        if {$skew > $skew_limit} {
            lappend failures [format "%s at %s: skew of the registers of %s is %.1f ps, above %.1f ps" \
                $clock $corner $level $skew $skew_limit]
        }
    }

    # insertion delay of each partition copy against the top's own registers
    if {[dict exists $level_means $own]} {
        foreach copy $copies {
            if {![dict exists $level_means $copy]} {
                continue
            }
            set offset [expr {[dict get $level_means $copy] - [dict get $level_means $own]}]
            puts $report [format "  insertion of %s against %s: %+.1f ps" $copy $own $offset]
            if {abs($offset) > $skew_limit} {
                lappend failures [format "%s at %s: mean insertion of %s is %+.1f ps from that of %s, beyond %.1f ps" \
                    $clock $corner $copy $offset $own $skew_limit]
            }
        }
    }
    puts $report [summary_line "macros" $macro_values]

    # registers on paths between the clocks
    foreach other $clock_names {
        if {$other eq $clock} {
            continue
        }
        set ends [find_timing_paths -from [get_clocks $clock] -to [get_clocks $other] -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1]
        set capture {}
        set launch {}
        foreach end $ends {
            set endpoint [get_property $end endpoint]
            set clock_pin [register_clock_pin $endpoint]
            if {$clock_pin ne ""} {
                dict set capture $clock_pin 1
            }
            foreach pin [registers_ahead $endpoint] {
                if {[dict exists $arrival $pin]} {
                    dict set launch $pin 1
                }
            }
        }
        set launch_values [lmap pin [dict keys $launch] {dict get $arrival $pin}]
        set capture_values {}
        foreach pin [dict keys $capture] {
            set times [rising_arrival $pin $other]
            if {$times ne "" && [is_tree_sink [get_pins $pin]]} {
                lappend capture_values [lindex $times 2]
            }
        }
        puts $report "  crossing from $clock to $other"
        puts $report [summary_line "launch registers ($clock)" $launch_values]
        puts $report [summary_line "capture registers ($other)" $capture_values]
        if {[llength $launch_values] && [llength $capture_values]} {
            set widest [expr {max([tcl::mathfunc::max {*}$launch_values] - [tcl::mathfunc::min {*}$capture_values], \
                [tcl::mathfunc::max {*}$capture_values] - [tcl::mathfunc::min {*}$launch_values])}]
            puts $report [format "  widest launch to capture difference %.1f ps" $widest]
            if {$widest > $skew_limit} {
                lappend failures [format "%s to %s at %s: launch and capture registers differ by %.1f ps, above %.1f ps" \
                    $clock $other $corner $widest $skew_limit]
            }
        } elseif {[llength $ends] > 0} {
            lappend failures "$clock to $other at $corner: [llength $ends] crossing paths without tree registers on both sides"
        }
    }

    # port registers against the mean of every register of the clock, across both levels
    # A register passes within 5% of the period or within 30 ps of the mean, whichever is wider.
    set bound [expr {max(0.05 * $period, 30.0)}]
    puts $report [format "  port registers, allowed within %.1f ps of the mean %.1f ps" $bound $mean]
    puts $report [format "  %-36s %9s %9s %9s %9s %9s" group count earliest mean latest skew]

    # The scan ports are left out in the functional mode, where scan_en alone would make every
    # register a port register.
    set inputs {}
    set outputs {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports || [string match scan_* $name]} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set groups [list "ports" [concat [registers_behind $inputs] [registers_ahead $outputs]]]
    foreach copy $copies {
        set pin_inputs {}
        set pin_outputs {}
        foreach pin [get_pins $copy/*] {
            set name [lindex [split [get_full_name $pin] /] end]
            if {$name eq "clk" || [string match scan_* $name]} {
                continue
            }
            if {[get_property $pin direction] eq "input"} {
                lappend pin_inputs $pin
            } else {
                lappend pin_outputs $pin
            }
        }
        lappend groups "$copy pins, inside" [concat [registers_behind $pin_inputs] [registers_ahead $pin_outputs]]
        lappend groups "$copy pins, outside" [concat [registers_ahead $pin_inputs] [registers_behind $pin_outputs]]
    }

    set offenders {}
    foreach {label pins} $groups {
        set values {}
        foreach pin [lsort -unique $pins] {
            if {![dict exists $arrival $pin]} {
                continue
            }
            set time [dict get $arrival $pin]
            lappend values $time
            if {abs($time - $mean) > $bound} {
                lappend offenders [format "%s %s %.1f ps from the mean" $label $pin [expr {$time - $mean}]]
            }
        }
        if {[llength $values] > 0 || $label eq "ports"} {
            puts $report [summary_line $label $values]
        }
    }
    if {[llength $offenders] > 0} {
        set offender_file $report_dir/port_registers_${clock}_$corner.txt
        set channel [open $offender_file w]
        puts $channel [join $offenders \n]
        close $channel
        lappend failures [format "%s at %s: %d port registers beyond %.1f ps of the mean, listed in %s" \
            $clock $corner [llength $offenders] $bound $offender_file]
    }
}
close $report

puts [exec cat $report_file]
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}
puts "clock report at $corner: skew, insertion, crossings and port registers within their bounds"

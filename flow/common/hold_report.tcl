set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/${stage}_hold_classes.txt w]

# endpoint classes
proc pin_class {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master getType] eq "BLOCK"} {
        if {[string match fakeram* [$master getName]] || [string match fakeregfile* [$master getName]]} {
            return memory
        }
        return partition
    }
    set name [$master getName]
    if {[string match SDFH* $name]} {
        switch -- $pin {
            SI {return scan_input}
            SE {return scan_enable}
            default {return functional}
        }
    }
    if {[string match ICG* $name]} {
        return clock_gate
    }
    return logic
}

proc area_of {inst} {
    set master [$inst getMaster]
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# hold buffers by the class of the pins that they feed
# a buffer that feeds logic is counted by the registers and ports at the end of that logic
set holds [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] hold*]
set counts {}
set areas {}
foreach name $holds {
    set inst [$block findInst $name]
    set classes {}
    set net [[lindex [lsearch -all -inline -not [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] ""] 0] getNet]
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {[dict size $seen] > 300} {
            dict set classes wide_logic 1
            break
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict set classes boundary_output 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set class [pin_class $iterm]
            if {$class ne "logic"} {
                dict set classes $class 1
                continue
            }
            foreach output [$load getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    # where the path comes from: a port, through buffers alone, or a register or logic
    set source register
    set driver_net [[$inst findITerm A] getNet]
    while {$driver_net ne "NULL"} {
        if {[llength [lsearch -all -inline -not [lmap bterm [$driver_net getBTerms] {$bterm getIoType}] OUTPUT]]} {
            set source port
            break
        }
        set driver [$driver_net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set driver_net [[[$driver getInst] findITerm A] getNet]
    }
    set key "[join [lsort [dict keys $classes]] +] from $source"
    dict incr counts $key
    dict set areas $key [expr {([dict exists $areas $key] ? [dict get $areas $key] : 0) + [area_of $inst]}]
}
puts $report "hold buffers at $stage: [llength $holds]"
foreach key [lsort [dict keys $counts]] {
    puts $report [format "  %-40s %6d  %8.2f um2" $key [dict get $counts $key] [dict get $areas $key]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/${stage}_hold_classes.txt]

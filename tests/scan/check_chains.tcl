read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]
set faults {}

proc clock_root {net} {
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$inversions % 2 ? "inverted [$bterm getName]" : [$bterm getName]}]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
            incr inversions [string match *INV $kind]
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return unknown
}

# scan loads of a net, through buffers and inverters: {pin inversions}
proc scan_loads {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list $bterm $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock] && [string match scan_in* $pin]} {
                lappend found [list $iterm $inversions]
            } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
                lappend found [list $iterm $inversions]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName] -> kind]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue [list $output [expr {$inversions + [string match *INV $kind]}]]
                }
            }
        }
    }
    return $found
}

# chain report of the stitching
set report {}
set file [open $::env(SCAN_REPORT)]
foreach row [lrange [split [string trim [read $file]] \n] 1 end] {
    lassign [split $row \t] chain clock length parity
    dict set report $chain [list $clock $length $parity]
}
close $file

# trace every chain from its scan_in port
set visited {}
set lengths {}
set traced 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        continue
    }
    set net [$bterm getNet]
    set length 0
    set inversions 0
    set clocks {}
    set passes {}
    set end ""
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend faults "chain $chain: [llength $loads] scan loads after $length flops"
            break
        }
        lassign [lindex $loads 0] load steps
        incr inversions $steps
        if {[string match *dbBTerm* $load]} {
            set end [$load getName]
            break
        }
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend passes "[$inst getName]/[[$load getMTerm] getName]"
            set pin [string map {scan_in scan_out} [[$load getMTerm] getName]]
            dict set clocks [clock_root [[$inst findITerm clk] getNet]] 1
            set net [[$inst findITerm $pin] getNet]
            continue
        }
        if {[dict exists $visited [$inst getName]]} {
            lappend faults "chain $chain: [$inst getName] is passed twice"
            break
        }
        dict set visited [$inst getName] $chain
        dict set clocks [clock_root [[$inst findITerm CLK] getNet]] 1
        incr length
        incr inversions
        set net [[$inst findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain does not end on scan_out\[$chain\]"
        continue
    }
    if {[dict size $clocks] != 1} {
        lappend faults "chain $chain mixes clocks: [dict keys $clocks]"
    }
    set clock [lindex [dict keys $clocks] 0]
    set parity [expr {$inversions % 2 ? "odd" : "even"}]
    if {![dict exists $report $chain]} {
        lappend faults "chain $chain is missing from the report"
    } elseif {[llength $passes]} {
        if {[lindex [dict get $report $chain] 1] ne "partition" || $length} {
            lappend faults "chain $chain passes [join $passes ", "] and $length flops of its own, against the report"
        }
    } elseif {[dict get $report $chain] ne [list $clock $length $parity]} {
        lappend faults "chain $chain: $clock, $length flops, $parity, against [dict get $report $chain] in the report"
    } else {
        dict lappend lengths $clock $length
    }
    puts [format "chain %2d  %-8s %5d flops  %-4s %s" $chain $clock $length $parity [join $passes]]
    incr traced
}
if {$traced != [dict size $report]} {
    lappend faults "$traced chains traced, against [dict size $report] in the report"
}

# coverage and balance
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
        if {![dict exists $visited [$inst getName]]} {
            lappend faults "[$inst getName] is on no chain"
        }
    }
}
# chains of one clock differ by one flip-flop at most, or by SCAN_CHAIN_SPREAD where an ECO
# grew a chain
set spread [expr {[info exists ::env(SCAN_CHAIN_SPREAD)] ? $::env(SCAN_CHAIN_SPREAD) : 1}]
dict for {clock list} $lengths {
    if {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list] > $spread} {
        lappend faults "chains of $clock are not balanced: $list"
    }
}

# scan enable
# every scan flop and clock gate must hang on the scan_en tree, behind an even count of inverters
set tree_cells 0
set largest_fanout 0
set levels 0
set enabled {}
set level [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $level]} {
    incr levels
    set next {}
    foreach item $level {
        lassign $item net inversions
        set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
        set largest_fanout [expr {max($largest_fanout, [llength $loads])}]
        foreach iterm $loads {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
                incr tree_cells
                lappend next [list [[$inst findITerm Y] getNet] [expr {$inversions + [string match *INV $kind]}]]
            } elseif {[[$iterm getMTerm] getName] eq "SE" && $inversions % 2 == 0} {
                dict set enabled [$inst getName] 1
            } elseif {![[$inst getMaster] isBlock]} {
                lappend faults "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    set level $next
}
foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]] && ![dict exists $enabled [$inst getName]]} {
        lappend faults "SE of [$inst getName] is not on the scan_en tree"
    }
}
puts "scan_en: $tree_cells buffers and inverters in [expr {$levels - 1}] levels, at most $largest_fanout loads a net"

if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "scan chains of [$block getName]: [llength $faults] faults"
}
puts "scan chains of [$block getName]: $traced chains, $flops flops, each on one chain of one clock"

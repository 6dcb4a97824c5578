set block [ord::get_db_block]
set db [ord::get_db]
set design [$block getName]

# chains of each level by clock root, the others passing through its partitions
set plans {
    polar_list_decoder {clk {0 1 2 3}}
    pdcch_blind_decoder {axi_clk {16} clk {17 18 19}}
    polar_list_decoder_l8 {clk {0 1 2 3}}
    pdcch_blind_decoder_l8 {axi_clk {16} clk {17 18 19}}
}
if {![dict exists $plans $design]} {
    error "scan stitch: no chain plan for $design"
}
set plan [dict get $plans $design]

# clock roots
# a clock reaches a flop through clock gates, buffers and inverters. An odd count of inverters
# would make it a falling-edge flop, which no chain here may hold.
proc clock_root {net} {
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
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
    return [list "" $inversions]
}

proc port_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# flops by clock
set domains {}
set roots {}
set faults {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        lappend faults "[$inst getName] has no clock"
        continue
    }
    set key [$net getName]
    if {![dict exists $roots $key]} {
        dict set roots $key [clock_root $net]
    }
    lassign [dict get $roots $key] root inversions
    if {$root eq "" || $inversions % 2} {
        lappend faults "[$inst getName] is clocked by $key, which no rising clock port drives"
    } elseif {![dict exists $plan $root]} {
        lappend faults "[$inst getName] is clocked by $root, which has no chain"
    } else {
        lassign [$inst getLocation] x y
        dict lappend domains $root [list $inst $x $y]
    }
}
if {[llength $faults]} {
    error "scan stitch: [llength $faults] flops fit no chain, such as [lrange $faults 0 4]"
}

# order by location
# each chain of a clock takes a strip of equal flop count, nearest its own scan_in pin, and runs
# through it in upright columns that alternate in direction. An even column count brings every
# chain back to the edge where it started, beside its scan_out pin.
set chains {}
dict for {root chain_numbers} $plan {
    if {![dict exists $domains $root]} {
        error "scan stitch: no flop is clocked by $root"
    }
    set flops [lsort -integer -index 1 [dict get $domains $root]]
    set chain_numbers [lsort -command {apply {{a b} {
        expr {[lindex [port_centre "scan_in\[$a\]"] 0] - [lindex [port_centre "scan_in\[$b\]"] 0]}
    }}} $chain_numbers]
    set count [llength $chain_numbers]
    set total [llength $flops]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set chain [lindex $chain_numbers $index]
        set end [expr {($index + 1) * $total / $count}]
        set strip [lrange $flops $start [expr {$end - 1}]]
        set start $end

        set xs [lmap flop $strip {lindex $flop 1}]
        set ys [lmap flop $strip {lindex $flop 2}]
        set left [tcl::mathfunc::min {*}$xs]
        set width [expr {[tcl::mathfunc::max {*}$xs] - $left + 1}]
        set bottom [tcl::mathfunc::min {*}$ys]
        set height [expr {[tcl::mathfunc::max {*}$ys] - $bottom + 1}]
        set columns [expr {max(2, 2 * round(sqrt([llength $strip] * double($width) / (3.0 * $height)) / 2))}]

        lassign [port_centre "scan_in\[$chain\]"] pin_x pin_y
        set from_east [expr {$pin_x > $left + $width / 2}]
        set from_north [expr {$pin_y > $bottom + $height / 2}]
        set keyed {}
        foreach flop $strip {
            lassign $flop inst x y
            set column [expr {int(double($x - $left) * $columns / $width)}]
            if {$from_east} {
                set column [expr {$columns - 1 - $column}]
            }
            set upward [expr {($column % 2 == 0) != $from_north}]
            lappend keyed [list $column [expr {$upward ? $y : -$y}] $inst]
        }
        set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
        dict set chains $chain [list $root [lmap item $keyed {lindex $item 2}]]
    }
}

# stitch
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report {}
dict for {chain entry} $chains {
    lassign $entry root flops
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan stitch: chain $chain has no scan_in or scan_out port"
    }

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $previous
    } elseif {[llength [$previous getITerms]]} {
        error "scan stitch: scan_in\[$chain\] already has loads"
    }
    foreach inst $flops {
        set serial [$inst findITerm SI]
        $serial disconnect
        $serial connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # the RTL ties scan_out low. The tie goes, and a buffer beside the last flop keeps the
    # port's load off that flop's functional net.
    set out_net [$scan_out getNet]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "scan_out_$chain"]
        $scan_out connect $out_net
    }
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            error "scan stitch: scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
    }
    set last [lindex $flops end]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net

    set length [llength $flops]
    lappend report [list $chain $root $length [expr {$length % 2 ? "odd" : "even"}] \
        [[lindex $flops 0] getName] [$last getName]]
}

# supplies of the new buffers
global_connect

# chains through partitions
# each of these ports must reach one partition pin of the same name through buffers alone, or
# the inverter pairs that timing-driven placement may put in for them
proc through_buffers {iterm direction} {
    while {1} {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            return $iterm
        }
        set pin [expr {$direction eq "down" ? "Y" : "A"}]
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            return ""
        }
        if {$direction eq "down"} {
            set loads [$net getITerms]
            set loads [lsearch -all -inline -not -exact $loads [$inst findITerm Y]]
            if {[llength $loads] != 1} {
                return ""
            }
            set iterm [lindex $loads 0]
        } else {
            set iterm [$net getFirstOutput]
            if {$iterm eq "NULL"} {
                return ""
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain] || [dict exists $chains $chain]} {
        continue
    }
    set net [$bterm getNet]
    set first ""
    set last ""
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set first [through_buffers [lindex [$net getITerms] 0] down]
    }
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    if {$out_net ne "NULL" && [$out_net getFirstOutput] ne "NULL"} {
        set last [through_buffers [$out_net getFirstOutput] up]
    }
    if {$first eq "" || $last eq "" || [$first getInst] ne [$last getInst]
        || ![[[$first getInst] getMaster] isBlock]
        || [string map {scan_in scan_out} [[$first getMTerm] getName]] ne [[$last getMTerm] getName]} {
        error "scan stitch: chain $chain does not pass straight through one partition"
    }
    set partition [[$first getInst] getName]
    set root [lindex [clock_root [[[$first getInst] findITerm clk] getNet]] 0]
    lappend report [list $chain $root partition - "$partition/[[$first getMTerm] getName]" \
        "$partition/[[$last getMTerm] getName]"]
}

# report
set report [lsort -integer -index 0 $report]
set path $::env(REPORTS_DIR)/scan_chains.tsv
set file [open $path w]
puts $file [join {chain clock length parity first last} \t]
foreach row $report {
    puts $file [join $row \t]
    puts [format "scan chain %2d  %-8s %-9s %-5s %s -> %s" {*}$row]
}
close $file
puts "scan stitch: [dict size $chains] chains stitched, report in $path"

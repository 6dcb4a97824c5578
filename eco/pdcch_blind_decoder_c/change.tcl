# the C-stepping's netlist change and the placement of its cells, on the B-stepping top's
# routed database; sourced by both sessions of the round, which must place alike

set block [ord::get_db_block]
set db [ord::get_db]
set prefix c_search_
set new_cells {}
set removed_cells {}
set touched_nets {}

# objects by name; the database keeps the brackets of flattened names escaped
proc escaped {name} {
    return [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
}

proc start_inst {name} {
    set inst [$::block findInst [escaped $name]]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the start database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin is missing or unconnected"
    }
    return [$iterm getNet]
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc driver {net} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
        error "eco: net [$net getName] has no driving cell"
    }
    return [$iterm getInst]
}

# the one inverter that a net drives
proc inverter_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match INV* [master_of $inst]] && [[$iterm getMTerm] getName] eq "A"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: net [$net getName] drives [llength $found] inverters, expected one"
    }
    return [lindex $found 0]
}

# new cells and nets under the change's prefix, nets with a suffix of their own since Verilog
# gives cells and nets one name space; a name that exists stops the round
proc new_cell {name master} {
    if {[$::block findInst $name] ne "NULL"} {
        error "eco: cell $name already exists"
    }
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    lappend ::new_cells $inst
    return $inst
}

proc new_net {name} {
    set name ${name}_net
    if {[$::block findNet $name] ne "NULL"} {
        error "eco: net $name already exists"
    }
    set net [odb::dbNet_create $::block $name]
    dict set ::touched_nets $name $net
    return $net
}

proc touch {net} {
    dict set ::touched_nets [$net getName] $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [master_of $inst] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc gate {name master pins} {
    set inst [new_cell $::prefix$name $master]
    dict for {pin net} $pins {
        connect $inst $pin $net
    }
    return $inst
}

foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
        error "eco: start cell [$inst getName] already uses the prefix $prefix"
    }
}
foreach net [$block getNets] {
    if {[string match $prefix* [$net getName]]} {
        error "eco: start net [$net getName] already uses the prefix $prefix"
    }
}

# counter flip-flops under the names that synthesis of the patched copy gives them
set synthesized [read [open $::env(C_NETLIST)]]
set counter {}
foreach bit {0 1 2} {
    set pattern [format {\\(u_search_control\.search_number\[%d\]\$\S+)} $bit]
    set names [regexp -all -inline -- $pattern $synthesized]
    if {[llength $names] != 2} {
        error "eco: synthesis of the patched copy has [expr {[llength $names] / 2}] flip-flops for search_number\[$bit\]"
    }
    lappend counter [escaped [lindex $names 1]]
}

# start objects
set header_next [start_inst {u_result_queue.header_next$_DFFE_PP_}]
set header_first [pin_net [inverter_of [pin_net $header_next QN]] Y]
set clk_reset [pin_net [start_inst {clk_domain_rst_n$_DFF_P_}] QN]
set axi_reset [pin_net [start_inst {axi_domain_rst_n$_DFF_P_}] QN]
set copy_gate [start_inst {u_search_control.u_copy_gate.u_icg}]

# the header gates that clear bits 55:53 of a header: AND2 of an inverted header_next and
# the beat's bit, one for the four queue entries
set header_gates {}
foreach bit {53 54 55} {
    set data {}
    foreach entry {0 1 2 3} {
        lappend data [pin_net [start_inst "u_result_queue.g_entry\[$entry\].entry\[$bit\]\$_DFF_P_"] D]
    }
    if {[llength [lsort -unique $data]] != 1} {
        error "eco: the queue entries' bit $bit has [llength [lsort -unique $data]] data nets"
    }
    set clear [driver [lindex $data 0]]
    if {![string match AND2* [master_of $clear]]} {
        error "eco: bit $bit of a queue entry is driven by [master_of $clear], expected AND2"
    }
    set beat {}
    set not_first {}
    foreach pin {A B} {
        set net [pin_net $clear $pin]
        set source [driver $net]
        if {[string match INV* [master_of $source]] && [pin_net $source A] eq $header_first} {
            set not_first $net
        } else {
            set beat $net
        }
    }
    if {$not_first eq "" || $beat eq ""} {
        error "eco: [$clear getName] does not take an inverted header_next"
    }
    lappend header_gates [list $clear [lindex $data 0] $not_first $beat]
}

# the STATUS read: DONE enters the read data in a term with the two nets that select STATUS
set done_bit [pin_net [inverter_of [pin_net [start_inst {u_registers.done$_DFFE_PP_}] QN]] Y]
proc cone {net depth} {
    set cells {}
    if {$depth > 0 && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        if {![string match *DFF* [master_of $inst]]} {
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend cells {*}[cone [$iterm getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $cells
}
set done_read [cone [pin_net [start_inst {u_registers.s_axi_rdata[2]$_DFF_P_}] D] 4]
set status_select {}
foreach iterm [$done_bit getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [regexp {^([A-Z])\d$} $pin -> group] && [$iterm getInst] in $done_read} {
        set term [$iterm getInst]
        foreach other [$term getITerms] {
            set name [[$other getMTerm] getName]
            if {$name ne $pin && [string match $group* $name] && [$other getNet] ne "NULL"} {
                lappend status_select [$other getNet]
            }
        }
    }
}
if {[llength $status_select] != 2} {
    error "eco: found [llength $status_select] nets beside DONE in the read data, expected two"
}
set read_data {}
foreach bit {3 4 5} {
    lappend read_data [start_inst "u_registers.s_axi_rdata\[$bit\]\$_DFF_P_"]
}

# counter, with the reset in its data: next = 0 in reset, else 1 after 0 or 7, else one more
set flops {}
set state {}
foreach name $counter bit {0 1 2} {
    set flop [new_cell $name SDFHx1_ASAP7_75t_R]
    lappend flops $flop
    set q [new_net ${prefix}state_n$bit]
    connect $flop QN $q
    lappend state $q
}
lassign $state q0 q1 q2
set number {}
foreach bit {0 1 2} q $state {
    set net [new_net ${prefix}number$bit]
    gate out$bit INVx2_ASAP7_75t_R [dict create A $q Y $net]
    lappend number $net
}
lassign $number s0 s1 s2

# inverted next values: ~n0 = s0 & (q1 | q2), ~n1 = q1 xnor q0, ~n2 = q2 xor (s1 & s0)
set hold0 [new_net ${prefix}keep0]
gate next0 OA21x2_ASAP7_75t_R [dict create A1 $q1 A2 $q2 B $s0 Y $hold0]
set hold1 [new_net ${prefix}keep1]
gate next1 XNOR2x1_ASAP7_75t_R [dict create A $q1 B $q0 Y $hold1]
set carry [new_net ${prefix}carry]
gate carry NOR2x1_ASAP7_75t_R [dict create A $q1 B $q0 Y $carry]
set hold2 [new_net ${prefix}keep2]
gate next2 XOR2x1_ASAP7_75t_R [dict create A $q2 B $carry Y $hold2]
foreach bit {0 1 2} hold [list $hold0 $hold1 $hold2] flop $flops {
    set next [new_net ${prefix}next$bit]
    gate data$bit NOR2x1_ASAP7_75t_R [dict create A $clk_reset B $hold Y $next]
    connect $flop D $next
}

# copy clock and scan enable of the copy registers
proc clock_leaves {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [master_of $inst]]} {
            set output [pin_net $inst Y]
            set below [clock_leaves $output]
            if {[llength $below]} {
                lappend leaves {*}$below
            } else {
                lappend leaves $inst
            }
        }
    }
    return $leaves
}
set leaves [clock_leaves [pin_net $copy_gate GCLK]]
if {![llength $leaves]} {
    error "eco: the copy clock has no leaf buffer"
}

# header: a multiplexer in place of each clearing gate, the search number on the first beat
foreach item $header_gates bit {0 1 2} {
    lassign $item clear data not_first beat
    lappend removed_cells [list [$clear getName] [master_of $clear] [$clear getLocation]]
    foreach iterm [$clear getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            touch [$iterm getNet]
        }
    }
    odb::dbInst_destroy $clear
    gate header$bit AO22x1_ASAP7_75t_R \
        [dict create A1 $not_first A2 $beat B1 $header_first B2 [lindex $number $bit] Y $data]
}

# STATUS bits 5:3: the number while both domains are out of reset
set resets [new_net ${prefix}resets]
gate resets NOR2x1_ASAP7_75t_R [dict create A $clk_reset B $axi_reset Y $resets]
set select [new_net ${prefix}status]
gate status AND3x1_ASAP7_75t_R [dict create A [lindex $status_select 0] B [lindex $status_select 1] C $resets Y $select]
foreach flop $read_data bit {0 1 2} {
    set old [pin_net $flop D]
    set net [new_net ${prefix}read$bit]
    gate read$bit AO21x1_ASAP7_75t_R [dict create A1 $select A2 [lindex $number $bit] B $old Y $net]
    connect $flop D $net
}

# placement
# Each new cell goes into the free or filled sites nearest its target, and only the fill that
# it covers is removed, so no start cell moves.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_fill {inst} {
    return [string match FILLER* [master_of $inst]]
}

# an input counts at its driver, an output at the middle of its placed loads
proc connections_centre {inst} {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set cells {}
        if {[$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lappend cells [$other getInst]
                }
            }
        } elseif {[$net getFirstOutput] ne "NULL"} {
            set cells [list [[$net getFirstOutput] getInst]]
        }
        set pin_x 0
        set pin_y 0
        set placed 0
        foreach cell $cells {
            if {[$cell getPlacementStatus] ne "NONE"} {
                lassign [centre $cell] x y
                incr pin_x $x
                incr pin_y $y
                incr placed
            }
        }
        if {$placed} {
            incr xs [expr {$pin_x / $placed}]
            incr ys [expr {$pin_y / $placed}]
            incr count
        }
    }
    if {!$count} {
        error "eco: [$inst getName] has no placed connection"
    }
    return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# the nearest run of free or filled sites that holds the cell, searched over nearby rows
proc find_spot {inst x y} {
    set width [[$inst getMaster] getWidth]
    set best {}
    set nearby {}
    foreach other [$::block getInsts] {
        if {[$other getPlacementStatus] eq "NONE" || [is_fill $other]} {
            continue
        }
        set other_box [$other getBBox]
        if {abs([$other_box yMin] - $y) < 25000 && abs([$other_box xMin] - $x) < 45000} {
            lappend nearby [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
        }
    }
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        if {abs($row_y - $y) > 20000} {
            continue
        }
        set site [[$row getSite] getWidth]
        set low [expr {max([$box xMin], $x - 40000)}]
        set high [expr {min([$box xMax], $x + 40000)}]
        set taken {}
        foreach other $nearby {
            lassign $other other_x0 other_y0 other_x1 other_y1
            if {$other_y0 < $row_y + [$box dy] && $other_y1 > $row_y && $other_x1 > $low && $other_x0 < $high} {
                lappend taken [list $other_x0 $other_x1]
            }
        }
        lappend taken [list $high $high]
        set start $low
        foreach interval [lsort -integer -index 0 $taken] {
            lassign $interval from to
            set first [expr {[$box xMin] + (($start - [$box xMin] + $site - 1) / $site) * $site}]
            set last [expr {$from - $width}]
            if {$last >= $first} {
                set place_x [expr {min(max($x - $width / 2, $first), $last)}]
                set place_x [expr {[$box xMin] + (($place_x - [$box xMin]) / $site) * $site}]
                if {$place_x < $first} {
                    incr place_x $site
                }
                if {$place_x <= $last} {
                    set distance [expr {abs($place_x + $width / 2 - $x) + abs($row_y - $y)}]
                    if {![llength $best] || $distance < [lindex $best 0]} {
                        set best [list $distance $place_x $row_y [$row getOrient]]
                    }
                }
            }
            set start [expr {max($start, $to)}]
        }
    }
    if {![llength $best]} {
        error "eco: no room for [$inst getName] near ($x, $y)"
    }
    return [lrange $best 1 end]
}

proc place_at {inst x y} {
    lassign [find_spot $inst $x $y] place_x place_y orient
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach other [$::block getInsts] {
        if {[is_fill $other]} {
            set box [$other getBBox]
            if {[$box xMax] > $place_x && [$box xMin] < $place_x + $width
                && [$box yMax] > $place_y && [$box yMin] < $place_y + $height} {
                lappend ::removed_fill [$other getName]
                odb::dbInst_destroy $other
            }
        }
    }
    $inst setOrient $orient
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
}
set removed_fill {}

# counter beside the copy-clock leaf nearest its loads, hung on that leaf
set loads_x 0
set loads_y 0
set targets {}
foreach flop $read_data {
    lappend targets [centre $flop]
}
foreach entry {0 1 2 3} {
    lappend targets [centre [start_inst "u_result_queue.g_entry\[$entry\].entry\[53\]\$_DFF_P_"]]
}
foreach target $targets {
    lassign $target x y
    incr loads_x $x
    incr loads_y $y
}
set loads_x [expr {$loads_x / [llength $targets]}]
set loads_y [expr {$loads_y / [llength $targets]}]
set leaf {}
foreach candidate $leaves {
    lassign [centre $candidate] x y
    set distance [expr {abs($x - $loads_x) + abs($y - $loads_y)}]
    if {![llength $leaf] || $distance < [lindex $leaf 0]} {
        set leaf [list $distance $candidate]
    }
}
set leaf [lindex $leaf 1]
set leaf_net [pin_net $leaf Y]
puts "eco: counter on copy-clock leaf [$leaf getName] at [centre $leaf], loads centred at ($loads_x, $loads_y)"
lassign [centre $leaf] leaf_x leaf_y
foreach flop $flops {
    connect $flop CLK $leaf_net
    place_at $flop $leaf_x $leaf_y
}

# gates at the centre of their connections, the header multiplexers where the clearing gates
# stood, in the order that gives each gate placed connections
foreach item $removed_cells bit {0 1 2} {
    lassign [lindex $item 2] x y
    place_at [$block findInst ${prefix}header$bit] $x $y
}
foreach name {out0 out1 out2 carry next0 next1 next2 data0 data1 data2 resets status read0 read1 read2} {
    set inst [$block findInst $prefix$name]
    lassign [connections_centre $inst] x y
    place_at $inst $x $y
}

# scan: the counter joins the top clk chain link nearest to it, between two copy-clock
# flip-flops where one passes, so the chain keeps one clock and its shift hold
proc chain_links {report} {
    set links {}
    set file [open $report]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line \t] chain clock length parity first last
        if {$clock ne "clk" || $length eq "partition"} {
            continue
        }
        set inst [start_inst $first]
        set last [escaped $last]
        while {[$inst getName] ne $last} {
            set next {}
            set queue [list [pin_net $inst QN]]
            while {[llength $queue] && ![llength $next]} {
                set queue [lassign $queue net]
                foreach iterm [$net getITerms] {
                    set cell [$iterm getInst]
                    set pin [[$iterm getMTerm] getName]
                    if {$pin eq "SI"} {
                        set next [list $cell $net]
                    } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} [master_of $cell]]} {
                        lappend queue [pin_net $cell Y]
                    }
                }
            }
            if {![llength $next]} {
                error "eco: chain $chain ends at [$inst getName] before $last"
            }
            lappend links [list $chain $inst {*}$next]
            set inst [lindex $next 0]
        }
    }
    close $file
    return $links
}

set copy_clocked {}
foreach candidate $leaves {
    foreach iterm [[pin_net $candidate Y] getITerms] {
        dict set copy_clocked [[$iterm getInst] getName] [$candidate getName]
    }
}
lassign [centre [lindex $flops 1]] counter_x counter_y
set link {}
foreach item [chain_links $::env(C_CHAINS)] {
    lassign $item chain from to net
    lassign [centre $from] from_x from_y
    lassign [centre $to] to_x to_y
    set distance [expr {abs($from_x - $counter_x) + abs($from_y - $counter_y) + abs($to_x - $counter_x) + abs($to_y - $counter_y)}]
    set same_leaf [expr {[dict exists $copy_clocked [$from getName]] && [dict exists $copy_clocked [$to getName]]
                         && [dict get $copy_clocked [$from getName]] eq [$leaf getName]
                         && [dict get $copy_clocked [$to getName]] eq [$leaf getName]}]
    set rank [expr {$same_leaf ? $distance : $distance + 1000000000}]
    if {![llength $link] || [lindex $link 0] > $rank} {
        set link [list $rank $item]
    }
}
lassign [lindex $link 1] chain from to shift_net
puts "eco: counter stitched into chain $chain between [$from getName] and [$to getName]"
set scan_enable [pin_net $to SE]
connect $to SI [lindex $state 2]
connect [lindex $flops 0] SI $shift_net
connect [lindex $flops 1] SI [lindex $state 0]
connect [lindex $flops 2] SI [lindex $state 1]
foreach flop $flops {
    connect $flop SE $scan_enable
}

# the chain report of the C-stepping: the grown chain is three flip-flops longer, and each
# flip-flop inverts
proc write_chains {input output chain} {
    set in [open $input]
    set out [open $output w]
    while {[gets $in line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq $chain} {
            lset fields 2 [expr {[lindex $fields 2] + 3}]
            lset fields 3 [dict get {odd even even odd} [lindex $fields 3]]
            set line [join $fields \t]
        }
        puts $out $line
    }
    close $in
    close $out
}
set stitched_chain $chain

global_connect
check_placement -verbose

puts "eco: [llength $new_cells] cells added, [llength $removed_cells] removed, [llength $removed_fill] fill cells taken out, [dict size $touched_nets] nets to route"

# scan order by clock leaf
# the chains were stitched by location before the tree existed, so neighbours on a chain often hang
# on different leaves, and the skew between leaves then sets most of the hold repair on scan inputs.
# Each chain keeps its flops, its ends and its direction of travel; only the order changes, so that
# the flops of one leaf net follow one another.
set block [ord::get_db_block]

proc scan_next {net} {
    # the scan input that a net reaches, through buffers and inverter pairs alone
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
        if {[regexp {^(BUF|HB|INV)} $master] && ![string match scan_out_buffer_* [$inst getName]]} {
            set found [scan_next [[$inst findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

proc dead_buffers {net} {
    # buffers left without loads once a scan input has moved away
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            return
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

set chain_report $::env(REPORTS_DIR)/scan_chains.tsv
set file [open $chain_report]
set rows [lrange [split [string trim [read $file]] \n] 1 end]
close $file

set renewed {}
set hops_before 0
set hops_after 0
foreach row $rows {
    lassign [split $row \t] chain clock length parity first last
    if {$length eq "partition"} {
        lappend renewed $row
        continue
    }

    # chain as stitched
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set net $head
    while {[set serial [scan_next $net]] ne ""} {
        set inst [$serial getInst]
        if {[llength $flops] == 0} {
            set head [$serial getNet]
        }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {[llength $flops] != $length} {
        error "scan order: chain $chain traced [llength $flops] flops, the report has $length"
    }

    # leaves in the order in which the chain first reaches them on average
    set groups {}
    set index 0
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $index $inst]
        incr index
    }
    set keyed {}
    dict for {leaf members} $groups {
        set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
        lappend keyed [list $mean [lmap member $members {lindex $member 1}]]
    }
    set order {}
    foreach group [lsort -real -index 0 $keyed] {
        lappend order {*}[lindex $group 1]
    }

    for {set index 1} {$index < $length} {incr index} {
        set before [[[lindex $flops [expr {$index - 1}]] findITerm CLK] getNet]
        set after [[[lindex $order [expr {$index - 1}]] findITerm CLK] getNet]
        incr hops_before [expr {$before ne [[[lindex $flops $index] findITerm CLK] getNet]}]
        incr hops_after [expr {$after ne [[[lindex $order $index] findITerm CLK] getNet]}]
    }

    # stitch again
    set previous $head
    foreach inst $order {
        set serial [$inst findITerm SI]
        set old [$serial getNet]
        $serial disconnect
        $serial connect $previous
        dead_buffers $old
        set previous [[$inst findITerm QN] getNet]
    }
    set out_buffer [$block findInst "scan_out_buffer_$chain"]
    set out_input [$out_buffer findITerm A]
    set old [$out_input getNet]
    $out_input disconnect
    $out_input connect $previous
    dead_buffers $old

    lappend renewed [join [list $chain $clock $length $parity [[lindex $order 0] getName] [[lindex $order end] getName]] \t]
}

set file [open $chain_report w]
puts $file [join {chain clock length parity first last} \t]
puts $file [join $renewed \n]
close $file
puts "scan order: chain steps between clock leaves went from $hops_before to $hops_after"

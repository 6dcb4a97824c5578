# port delays count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
estimate_parasitics -placement
set block [ord::get_db_block]

# nets of a clock's tree that lead back to its port through buffers alone, with no clock gate
proc tree_nets {port} {
    set block [ord::get_db_block]
    set nets {}
    set reached [list [[$block findBTerm $port] getNet]]
    while {[llength $reached]} {
        set net [lindex $reached 0]
        set reached [lrange $reached 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend reached [[$inst findITerm Y] getNet]
            }
        }
    }
    return $nets
}

# mean late arrival at the scan flops of a clock, or at the given register clock pins
proc mean_arrival {clock {pins {}}} {
    if {![llength $pins]} {
        set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    }
    set arrivals {}
    foreach pin $pins {
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {[string match SDFH* [$master getName]]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $arrivals]} {
        error "no scan flop clocked by $clock among [llength $pins] pins"
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc clock_buffer {name x y {master BUFx12f_ASAP7_75t_L}} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    return $buffer
}

# delays a clock's whole tree by buffers at its root, one at a time, until its mean arrival
# is within 5 ps of the given one, or twenty buffers are in
proc delay_tree {port target} {
    set block [ord::get_db_block]
    set term [$block findBTerm $port]
    set x [ord::dbu_to_microns [[[lindex [$term getBPins] 0] getBBox] xMin]]
    set count 0
    while {[mean_arrival $port] < $target - 5.0 && $count < 20} {
        set root [[$term getNet] getName]
        insert_buffer -net $root -buffer_cell BUFx12f_ASAP7_75t_L -location [list $x 3.0] \
            -buffer_name clkbuf_${port}_root -net_name ${port}_root
        estimate_parasitics -placement
        incr count
    }
    return $count
}

# two trees
# the crossing registers between clk and axi_clk are balanced by delaying the earlier tree
set clk_mean [mean_arrival clk]
set axi_mean [mean_arrival axi_clk]
puts [format "clock tree: mean arrival clk %.1f ps, axi_clk %.1f ps" $clk_mean $axi_mean]
if {$axi_mean < $clk_mean} {
    set added [delay_tree axi_clk $clk_mean]
} else {
    set added [delay_tree clk $axi_mean]
}
set clk_mean [mean_arrival clk]
set axi_mean [mean_arrival axi_clk]
puts [format "clock tree: %d root buffers, mean arrival clk %.1f ps, axi_clk %.1f ps" $added $clk_mean $axi_mean]

# bank clock buffers
# each bank gets one or two buffers, fed from whichever of the nearest ungated clk nets brings
# its clock pin closest to the mean register arrival; the first buffer stands where it taps
# the tree, so that the long wire to the bank loads no tree net
set trunk [tree_nets clk]
set index 0
foreach iterm $::bank_clock_pins {
    set name [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set last [clock_buffer clkbuf_bank_${index}_1 $pin_x $pin_y]
    set first [clock_buffer clkbuf_bank_${index}_0 $pin_x $pin_y]
    incr index
    $iterm connect [[$last findITerm Y] getNet]

    set nearest {}
    foreach net $trunk {
        set distance {}
        foreach load [$net getITerms] {
            lassign [[$load getInst] getLocation] x y
            set span [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance eq {} || $span < $distance} {
                set distance $span
                set tap [list $x $y]
            }
        }
        if {$distance ne {}} {
            lappend nearest [list $distance $net $tap]
        }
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
            set gap [expr {abs([get_property [get_pins $name/clk] arrival_max_rise] - $clk_mean)}]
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

# partition clocks
# the tree builder balances each partition by its view's insertion on the placement estimate,
# which prices the clk trunks about 30 ps slower than extraction, so the taps are chosen on the
# extracted tree: the design is routed and extracted once here, and the trial wires are removed
# again before repair
set views [open $::env(PARTITION_VIEWS)/$::env(PARTITION_NAME)_slow.lib]
set text [read $views]
close $views
if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"} $text -> template insertions]} {
    error "no max_clock_tree_path in the partition's slow view"
}
set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"} $template]
if {![regexp $pattern $text -> slews]} {
    error "no index of $template in the partition's slow view"
}
set slews [split $slews ,]
set insertions [split $insertions ,]

# the view's insertion at the slew that the pin sees
proc insertion_at {slew slews insertions} {
    set last [expr {[llength $slews] - 2}]
    for {set i 0} {$i < $last && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $slews $i [expr {$i + 1}]] low high
    lassign [lrange $insertions $i [expr {$i + 1}]] early late
    return [expr {$early + ($late - $early) * ($slew - $low) / ($high - $low)}]
}

# top registers that feed each partition and take its results
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION_NAME)} {
        lappend partitions [$inst getName]
    }
}
foreach name $partitions {
    set neighbours {}
    foreach pin [get_fanin -to [get_pins $name/cand_*] -startpoints_only] {
        if {[get_property $pin is_register_clock]} {
            lappend neighbours $pin
        }
    }
    foreach pin [get_fanout -from [get_pins $name/res_*] -endpoints_only] {
        foreach candidate [get_pins -of_objects [get_property $pin instance]] {
            if {[get_property $candidate is_register_clock]} {
                lappend neighbours $candidate
            }
        }
    }
    dict set beside $name $neighbours
}

# trial route and extraction
# the cells are legalized for the trial and put back afterwards, so that the trial leaves the
# placement as the tree builder and the repair would otherwise see it; the flow takes the routing
# layers out of this stage's environment, so they are read back from the database
set placed {}
foreach inst [$block getInsts] {
    lappend placed $inst [$inst getOrient] [$inst getLocation] [$inst getPlacementStatus]
}
detailed_placement
set tech [ord::get_db_tech]
set ::env(MIN_ROUTING_LAYER) [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set ::env(MAX_ROUTING_LAYER) [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
source $::env(FASTROUTE_TCL)
global_route
detailed_route
source [file join [file dirname [file dirname [info script]]] common extraction.tcl]
set trial_spef $::env(RESULTS_DIR)/4_cts_trial.spef
extract_routes $trial_spef
foreach corner {slow fast} {
    read_spef -corner $corner $trial_spef
}

# arrivals are compared without OCV, as the view gives its insertion and as the clock report
# takes the midpoint of early and late arrival
unset_timing_derate
# The crossings from axi_clk need their hold at FF, so the two sides are balanced there: the
# clk registers that capture from axi_clk against the axi_clk registers. With the derates off,
# the earliest arrival of a pin over both corners is its FF arrival.
proc fast_mean {pins} {
    set arrivals {}
    foreach pin $pins {
        if {[string match SDFH* [get_property [get_property $pin instance] ref_name]]} {
            lappend arrivals [get_property $pin arrival_min_rise]
        }
    }
    if {![llength $arrivals]} {
        error "no scan flop among [llength $pins] crossing registers"
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set axi_registers [all_registers -clock axi_clk -edge_triggered -clock_pins]
set capture {}
foreach pin [get_fanout -from [all_registers -clock axi_clk -edge_triggered -output_pins] -endpoints_only] {
    foreach candidate [get_pins -of_objects [get_property $pin instance]] {
        if {[get_property $candidate is_register_clock] && "clk" in [lmap clock [get_property $candidate clocks] {get_name $clock}]} {
            dict set capture [get_full_name $candidate] $candidate
        }
    }
}
set capture [dict values $capture]
set chain {}
foreach pin [get_pins clkbuf_axi_clk_root*/Y] {
    lappend chain [get_property $pin arrival_min_rise]
}
set chain [lsort -real $chain]
set chain_step [expr {([lindex $chain end] - [lindex $chain 0]) / ([llength $chain] - 1)}]
set crossing_gap [expr {[fast_mean $capture] - [fast_mean $axi_registers]}]
puts [format "clock tree: at FF on the extracted trial, %d clk registers that capture from axi_clk arrive %.1f ps after the axi_clk registers, %.1f ps a root buffer" \
    [llength $capture] $crossing_gap $chain_step]
set extracted {}
foreach net $trunk {
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            set pin [[$load getInst] getName]/[[$load getMTerm] getName]
            dict set extracted $pin [get_property [get_pins $pin] arrival_max_rise]
        }
    }
}
set targets {}
foreach name $partitions {
    set clock_pin [get_pins $name/clk]
    set insertion [insertion_at [get_property $clock_pin slew_max_rise] $slews $insertions]
    set target [expr {[mean_arrival clk [dict get $beside $name]] - $insertion}]
    dict set targets $name $target
    dict set extracted $name/clk [get_property $clock_pin arrival_max_rise]
    puts [format "clock tree: %s clock pin %.1f ps extracted, insertion %.1f ps, top registers beside it %.1f ps, pin target %.1f ps" \
        $name [dict get $extracted $name/clk] $insertion [expr {$target + $insertion}] $target]
}

# leaves of the register tree
# The tree builder balances gated branches against free ones coarsely: on the trial the gated
# data registers of a stream slice arrived 21 ps after the mean of the top's registers, and a
# few leaves 14 ps before it, against the tree's 30 ps. Registers on one leaf spread by up to
# 5 ps, so every leaf is brought within 10 ps of the mean where one step can do it. A clock
# gate whose registers are late and which is fed by a buffer of its own is tapped ahead of
# that buffer, and a leaf that is early gets a smaller driver, once the trial is undone.
set leaf_arrivals {}
set leaf_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        dict lappend leaf_arrivals [[$iterm getNet] getName] [get_property $pin arrival_max_rise]
        dict lappend leaf_pins [[$iterm getNet] getName] $pin
    }
}
set register_mean [mean_arrival clk]
proc average {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set bypasses {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set arrivals {}
    set pending [list [[$inst findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $leaf_arrivals [$net getName]]} {
            lappend arrivals {*}[dict get $leaf_arrivals [$net getName]]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    set feeder_net [[$inst findITerm CLK] getNet]
    set feeder [[$feeder_net getFirstOutput] getInst]
    if {![llength $arrivals] || [llength [$feeder_net getITerms]] != 2 || ![string match BUF* [[$feeder getMaster] getName]]} {
        continue
    }
    set mean [average $arrivals]
    set step [expr {[get_property [get_pins [$feeder getName]/Y] arrival_max_rise] - [get_property [get_pins [$feeder getName]/A] arrival_max_rise]}]
    if {$mean > $register_mean + 10.0 && $mean - $step >= $register_mean - 10.0} {
        lappend bypasses [$inst getName] [$feeder getName]
        puts [format "clock tree: %s registers at %.1f ps on the extracted trial, %.1f ps after the mean, tapped ahead of %s (%.1f ps)" \
            [$inst getName] $mean [expr {$mean - $register_mean}] [$feeder getName] $step]
    }
}

# An early leaf's driver takes the buffer size that brings its registers nearest the mean,
# timed on the trial's own wires. The two sizes below the tree's own are allowed where the
# registers' clock slew stays within 60 ps at SS, the limit that sign-off sets at the typical
# corner.
set leaf_masters [concat BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L $::env(CTS_BUF_LIST)]
set resizes {}
dict for {name arrivals} $leaf_arrivals {
    set mean [average $arrivals]
    set driver [[[$block findNet $name] getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {$mean >= $register_mean - 10.0 || $master ni $leaf_masters} {
        continue
    }
    set best [list $master $mean]
    foreach candidate $leaf_masters {
        $driver swapMaster [[ord::get_db] findMaster $candidate]
        set pins [dict get $leaf_pins $name]
        set shifted [average [lmap pin $pins {get_property $pin arrival_max_rise}]]
        set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]]
        if {$slew <= 60.0 && abs($shifted - $register_mean) < abs([lindex $best 1] - $register_mean)} {
            set best [list $candidate $shifted]
        }
    }
    $driver swapMaster [[ord::get_db] findMaster $master]
    lassign $best chosen shifted
    if {$chosen ne $master} {
        lappend resizes [$driver getName] $chosen
        puts [format "clock tree: leaf %s at %.1f ps on the extracted trial, %.1f ps before the mean, driven by %s instead of %s (%.1f ps)" \
            $name $mean [expr {$register_mean - $mean}] $chosen $master $shifted]
    }
}

foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    $net clearGuides
}
foreach {inst orient location status} $placed {
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
}
estimate_parasitics -placement

# partition taps
# each pin keeps its branch or moves behind one or two buffers to one of the nearest trunk nets,
# whichever brings it closest to its target; a candidate's arrival is the extracted arrival at
# the trunk load where it taps, plus the estimated delay from there to the pin
# a tap may delay the other loads of its trunk net by 1 ps at most, because those nets also
# clock top registers whose skew must stay within 30 ps; the tap itself is the smallest buffer
set estimated {}
foreach pin [dict keys $extracted] {
    dict set estimated $pin [get_property [get_pins $pin] arrival_max_rise]
}
set smallest [lindex $::env(CTS_BUF_LIST) 0]
set index 0
set emptied {}
foreach name $partitions {
    set iterm [[$block findInst $name] findITerm clk]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set target [dict get $targets $name]
    set branch [$iterm getNet]
    set best [list [expr {abs([dict get $extracted $name/clk] - $target)}] keep]

    set nearest {}
    foreach net $trunk {
        if {$net eq $branch} {
            continue
        }
        set distance {}
        foreach load [$net getITerms] {
            set pin [[$load getInst] getName]/[[$load getMTerm] getName]
            if {![dict exists $extracted $pin] || [[$load getInst] getName] in $partitions} {
                continue
            }
            lassign [[$load getInst] getLocation] x y
            set span [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance eq {} || $span < $distance} {
                set distance $span
                set tap [list $x $y]
                set reference $pin
            }
        }
        if {$distance ne {}} {
            lappend nearest [list $distance $net $tap $reference]
        }
    }
    set nearest [lsort -integer -index 0 $nearest]

    $iterm disconnect
    set first [clock_buffer clkbuf_partition_${index}_0 $pin_x $pin_y $smallest]
    set last [clock_buffer clkbuf_partition_${index}_1 $pin_x $pin_y]
    incr index
    foreach candidate [lrange $nearest 0 11] {
        lassign $candidate distance net tap reference
        $first setLocation {*}$tap
        [$first findITerm A] connect $net
        foreach stages {1 2} {
            if {$stages == 1} {
                $iterm connect [[$first findITerm Y] getNet]
            } else {
                [$last findITerm A] connect [[$first findITerm Y] getNet]
                $iterm connect [[$last findITerm Y] getNet]
            }
            estimate_parasitics -placement
            set shift [expr {[get_property [get_pins $reference] arrival_max_rise] - [dict get $estimated $reference]}]
            set estimate [expr {[get_property [get_pins $name/clk] arrival_max_rise] - [dict get $estimated $reference]}]
            set arrival [expr {[dict get $extracted $reference] + $estimate}]
            set gap [expr {abs($arrival - $target)}]
            if {$shift <= 1.0 && $gap < [lindex $best 0]} {
                set best [list $gap $net $tap $stages $arrival]
            }
            $iterm disconnect
            [$last findITerm A] disconnect
        }
        [$first findITerm A] disconnect
    }

    # the pin keeps its branch unless a tap is closer, and a branch left without loads goes
    set unused {}
    if {[lindex $best 1] eq "keep"} {
        set unused [list $first $last]
        $iterm connect $branch
        puts [format "clock tree: %s keeps %s, %.1f ps from its target" $name [$branch getName] [lindex $best 0]]
    } else {
        lassign $best gap net tap stages arrival
        $first setLocation {*}$tap
        [$first findITerm A] connect $net
        if {$stages == 1} {
            set unused [list $last]
            $iterm connect [[$first findITerm Y] getNet]
        } else {
            [$last findITerm A] connect [[$first findITerm Y] getNet]
            $iterm connect [[$last findITerm Y] getNet]
        }
        lappend emptied $branch
        puts [format "clock tree: %s on %s through %d buffers, %.1f ps extracted and estimated, %.1f ps from its target" \
            $name [$net getName] $stages $arrival $gap]
    }
    foreach buffer $unused {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
}
foreach branch $emptied {
    while {[llength [$branch getITerms]] == 1} {
        set driver [[lindex [$branch getITerms] 0] getInst]
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $branch
        set branch $upstream
    }
}
global_connect

foreach {gate feeder} $bypasses {
    set iterm [[$block findInst $gate] findITerm CLK]
    set buffer [$block findInst $feeder]
    set upstream [[$buffer findITerm A] getNet]
    set unused [[$buffer findITerm Y] getNet]
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $unused
    $iterm connect $upstream
}
foreach {driver master} $resizes {
    [$block findInst $driver] swapMaster [[ord::get_db] findMaster $master]
}
puts "clock tree: [expr {[llength $bypasses] / 2}] clock gates tapped ahead of their feeding buffer, [expr {[llength $resizes] / 2}] early leaves with a smaller driver"

# axi_clk against clk on the extracted trial
# The placement estimate prices the clk tree slower than its wires are, so the root buffers of
# axi_clk are set again from the trial's extracted arrivals at FF. The count is rounded up,
# because an axi_clk register launching early costs hold padding on several hundred crossing
# paths, and the few paths the other way have slack to spare.
set root_buffers [expr {int(ceil($crossing_gap / $chain_step))}]
set axi_term [$block findBTerm axi_clk]
set axi_x [ord::dbu_to_microns [[[lindex [$axi_term getBPins] 0] getBBox] xMin]]
for {set count 0} {$count < $root_buffers} {incr count} {
    insert_buffer -net [[$axi_term getNet] getName] -buffer_cell BUFx12f_ASAP7_75t_L -location [list $axi_x 3.0] \
        -buffer_name clkbuf_axi_clk_root -net_name axi_clk_root
}
for {set count 0} {$count < -$root_buffers} {incr count} {
    set loads [lmap iterm [[$axi_term getNet] getITerms] {[$iterm getInst] getName}]
    if {[llength $loads] != 1 || ![string match clkbuf_axi_clk_root* [lindex $loads 0]]} {
        error "axi_clk has no root buffer left to take out"
    }
    remove_buffers [lindex $loads 0]
}
puts "clock tree: $root_buffers root buffers of axi_clk added on the extracted trial"

read_sdc $::env(CONSTRAINTS_FILE)
estimate_parasitics -placement

report_clock_skew

# scan enable
# the partitions' scan_en pins get a branch of their own from the port, because the shared
# tree to the top's scan flops leaves them 200 to 300 um and a dozen buffers from the pin
set scan_port [$block findBTerm scan_en]
set scan_root [$scan_port getNet]
set scan_x [[[lindex [$scan_port getBPins] 0] getBBox] xMin]
set scan_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] scan_en_partitions]
$scan_buffer setLocation $scan_x [ord::microns_to_dbu 3.0]
$scan_buffer setPlacementStatus PLACED
set scan_branch [odb::dbNet_create $block scan_en_partitions_net]
[$scan_buffer findITerm A] connect $scan_root
[$scan_buffer findITerm Y] connect $scan_branch
foreach index {0 1 2 3} {
    set iterm [[$block findInst u_decoder$index] findITerm scan_en]
    $iterm disconnect
    $iterm connect $scan_branch
}
global_connect
estimate_parasitics -placement
repair_design

# repair and legalization
source [file join [file dirname [file dirname [info script]]] common scan_order.tcl]
estimate_parasitics -placement

# setup only: hold is repaired once the routes are extracted, because the placement estimate
# prices the clk trunks 30 to 40 ps slow and padded the crossings for skew that routing removed
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/3_survivor_loop.txt w]
set period [get_property [get_clocks clk] period]

proc registers {pattern} {
    get_cells -hierarchical $pattern
}

proc worst_through {from to} {
    set paths [find_timing_paths -from $from -to $to -path_delay max -corner slow -group_path_count 1]
    if {![llength $paths]} {
        error "survivor loop: no path from the registers to the endpoints"
    }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

# first cycle: metric update and the pairwise comparisons
set compare [registers {u_sorter.held_*}]
set loop_start [concat [registers {u_sorter.metric*}] [registers {u_sorter.active*}] [registers {u_survivor.*}] [registers {u_sorter.operand_*}]]
lassign [worst_through $loop_start $compare] slack endpoint
puts $report [format "first cycle, to the comparisons       %7.1f ps  %s" $slack $endpoint]

# second cycle: win counts, rank selection and the pointer update
set selected [concat [registers {u_sorter.metric*}] [registers {u_sorter.active*}] [registers {u_sorter.parent*}] [registers {u_sorter.operand_*}] [registers {u_sorter.decided*}]]
lassign [worst_through $compare $selected] slack endpoint
puts $report [format "second cycle, to the selection         %7.1f ps  %s" $slack $endpoint]

# the registered select and its loads in each memory column
set select [registers {u_sorter.operand_parent*}]
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        lappend memories $inst
    }
}
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
foreach side {west east} {
    set pins {}
    foreach inst $memories {
        set x [lindex [$inst getOrigin] 0]
        if {($side eq "west") == ($x < $middle)} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && ![string match *clk [[$iterm getMTerm] getName]]} {
                    lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                }
            }
        }
    }
    set paths [find_timing_paths -to $pins -path_delay max -corner slow -group_path_count 1]
    set path [lindex $paths 0]
    puts $report [format "worst path into the %s column      %7.1f ps  from %s to %s" $side [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {![catch {worst_through $loop_start $pins} found]} {
        lassign $found slack endpoint
        puts $report [format "loop registers to the %s column    %7.1f ps  %s" $side $slack $endpoint]
    }
}
lassign [worst_through $select [all_registers -data_pins]] slack endpoint
puts $report [format "select to the registers               %7.1f ps  %s" $slack $endpoint]

# fan-out and reach of the select registers
set loads 0
set reach 0.0
foreach cell $select {
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    foreach endpoint [get_fanout -from [get_pins [get_full_name $cell]/QN] -endpoints_only] {
        incr loads
        set target [sta::sta_to_db_pin $endpoint]
        if {$target eq "NULL"} {
            continue
        }
        lassign [[$target getInst] getLocation] tx ty
        set distance [ord::dbu_to_microns [expr {abs($tx - $x) + abs($ty - $y)}]]
        set reach [expr {max($reach, $distance)}]
    }
}
puts $report [format "select registers %d, endpoints %d, farthest endpoint %.1f um (Manhattan)" [llength $select] $loads $reach]
puts $report [format "clock period %.1f ps, worst setup %.1f ps" $period [worst_slack -max -corner slow]]
close $report
puts [exec cat $::env(REPORTS_DIR)/3_survivor_loop.txt]

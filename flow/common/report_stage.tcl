source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
# routed wires are extracted once and read for each corner, or fast-corner hold comes out a few ps off
if {$stage eq "4_cts"} {
    estimate_parasitics -placement
} else {
    source [file join [file dirname [info script]] extraction.tcl]
    set spef $::env(RESULTS_DIR)/${stage}_report.spef
    extract_routes $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/${stage}_summary.txt w]

# timing in the flow's mode, scan_en free
set period [get_property [get_clocks clk] period]
puts $report [format "clock period            %8.1f ps" $period]
puts $report [format "setup WNS, slow         %8.1f ps" [worst_slack -max -corner slow]]
puts $report [format "setup TNS, slow         %8.1f ps" [total_negative_slack -max -corner slow]]
puts $report [format "hold WNS, fast          %8.1f ps" [worst_slack -min -corner fast]]
puts $report [format "hold WNS, slow          %8.1f ps" [worst_slack -min -corner slow]]
puts $report [format "hold TNS, fast          %8.1f ps" [total_negative_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $::env(REPORTS_DIR)/${stage}_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 >> $::env(REPORTS_DIR)/${stage}_paths.rpt
report_clock_skew -setup -corner slow -digits 1 >> $::env(REPORTS_DIR)/${stage}_paths.rpt
report_clock_skew -hold -corner fast -digits 1 >> $::env(REPORTS_DIR)/${stage}_paths.rpt

# functional mode
set_case_analysis 0 [get_ports scan_en]
puts $report [format "setup WNS, slow, func   %8.1f ps (scan_en at 0)" [worst_slack -max -corner slow]]
puts $report [format "hold WNS, fast, func    %8.1f ps (scan_en at 0)" [worst_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/${stage}_func_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 50 -format end -digits 1 >> $::env(REPORTS_DIR)/${stage}_func_paths.rpt
unset_case_analysis [get_ports scan_en]

# cells, threshold voltages and utilization
# fill and decap are left out of the cell count and of utilization, taps are counted in the area
set cells 0
set taps 0
set flavours {L 0 R 0 SL 0}
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
        incr taps
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr flavours $flavour
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $report [format "cells                   %8d (and %d taps)" $cells $taps]
dict for {flavour count} $flavours {
    puts $report [format "  %-4s                  %8d  %5.1f%%" ${flavour}VT $count [expr {100.0 * $count / $cells}]]
}
puts $report [format "cell area               %8.1f um2, taps included" $cell_area]
puts $report [format "macro area              %8.1f um2" $macro_area]
puts $report [format "utilization             %8.1f%% of %.1f um2" [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $core_area]
close $report
puts [exec cat $::env(REPORTS_DIR)/${stage}_summary.txt]

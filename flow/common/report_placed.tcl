source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/3_placed_summary.txt w]

# timing at the slow corner, ideal clocks, with the SDC's derates and uncertainty
set period [get_property [get_clocks clk] period]
set worst [worst_slack -max -corner slow]
set total [total_negative_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
puts $report [format "clock period          %8.1f ps" $period]
puts $report [format "setup WNS, slow       %8.1f ps (%.1f%% of the period)" $worst [expr {100.0 * $worst / $period}]]
puts $report [format "setup TNS, slow       %8.1f ps" $total]
puts $report [format "hold WNS, fast        %8.1f ps (before the clock tree)" $hold]

# the same with scan_en held at 0, as the functional sign-off mode has it; the flow itself
# leaves scan_en free so that shift paths get hold repair
set_case_analysis 0 [get_ports scan_en]
set functional [worst_slack -max -corner slow]
puts $report [format "setup WNS, slow, func %8.1f ps (scan_en at 0)" $functional]
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/3_placed_func_paths.rpt
unset_case_analysis [get_ports scan_en]

# cells, threshold voltages and utilization
set cells 0
set physical 0
set flavours {L 0 R 0 SL 0}
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} {
        incr physical
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $report [format "cells                 %8d (and %d taps)" $cells $physical]
dict for {flavour count} $flavours {
    puts $report [format "  %-4s                %8d  %5.1f%%" ${flavour}VT $count [expr {100.0 * $count / $cells}]]
}
puts $report [format "cell area             %8.1f um2, taps included" $cell_area]
puts $report [format "macro area            %8.1f um2" $macro_area]
puts $report [format "utilization           %8.1f%% of %.1f um2" [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $core_area]
close $report
puts [exec cat $::env(REPORTS_DIR)/3_placed_summary.txt]

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $::env(REPORTS_DIR)/3_placed_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 50 -format end -digits 1 >> $::env(REPORTS_DIR)/3_placed_paths.rpt

write_def $::env(RESULTS_DIR)/3_place.def

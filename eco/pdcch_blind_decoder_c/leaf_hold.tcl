# hold at the copy-clock leaf that the counter joined, in the mode that SIGNOFF_MODE names,
# on the placed database and on its start, both with parasitics estimated from placement
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LEAF_DATABASE) eco_start.sdc
estimate_parasitics -placement

set leaf {}
set file [open $::env(RESULTS_DIR)/eco_c_cells.txt]
while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "leaf"} {
        set leaf [lindex $line 1]
    }
}
close $file
set block [ord::get_db_block]
set buffer [$block findInst $leaf]
if {$buffer eq "NULL"} {
    error "leaf hold: no leaf buffer $leaf"
}

# every data and scan input of the start registers on the leaf; the counter's own are added
# on the placed database
set pins {}
foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK"} {
        foreach pin {D SI} {
            if {[$inst findITerm $pin] ne "NULL"} {
                lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"]
            }
        }
    }
}
if {![llength $pins]} {
    error "leaf hold: leaf $leaf clocks no register"
}
set worst {}
foreach path_end [find_timing_paths -path_delay min -corner fast -to $pins -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
}
if {$worst eq ""} {
    error "leaf hold: no timed path ends at leaf $leaf"
}
set all [worst_slack -min -corner fast]
puts [format "leaf hold: mode %s database %s leaf %s registers %d worst %.1f ps design %.1f ps" \
    $::env(SIGNOFF_MODE) $::env(LEAF_DATABASE) $leaf [llength $pins] $worst $all]
report_checks -path_delay min -corner fast -to $pins -format full_clock_expanded -digits 1

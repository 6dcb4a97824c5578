source [file join [file dirname [info script]] load_flat.tcl]

set top $::env(TOP_NAME)
set partition $::env(PARTITION_NAME)
set corner $::env(TIMING_CORNER)
set modes $::env(TIMING_MODES)
set top_dir $::env(TOP_LEVEL_DIR)
set partition_dir $::env(PARTITION_LEVEL_DIR)
set sdc $::env(TOP_SDC)
set clock_tree_built $::env(CLOCK_TREE_BUILT)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

read_corner_libraries $::env(PLATFORM_DIR) $corner
read_flat_netlists $top_dir $partition_dir

set summary_file $report_dir/$corner.txt
set summary [open $summary_file w]
puts $summary "corner $corner, clock tree built $clock_tree_built"
puts $summary "level netlists $top_dir/layout/final.v and $partition_dir/layout/final.v"
puts $summary [format "%-11s %-6s %10s %12s %10s %12s %13s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" unconstrained]

# a slack without any path behind it is infinite
proc figure {slack} {
    if {abs($slack) > 1e9} {
        return untimed
    }
    return [format %.1f $slack]
}

set failures {}
foreach mode $modes {
    set copies [link_flat_mode $top $partition $mode $sdc $corner $top_dir $partition_dir $clock_tree_built]
    puts "mode $mode, corner $corner, partition copies $copies"

    # endpoints
    with_output_to_variable setup_check {check_setup -verbose -unconstrained_endpoints}
    set unconstrained 0
    regexp {There are (\d+) unconstrained endpoints} $setup_check -> unconstrained
    set check_file $report_dir/${mode}_${corner}_unconstrained.txt
    set channel [open $check_file w]
    puts -nonewline $channel $setup_check
    close $channel
    if {$unconstrained > 0} {
        lappend failures "$mode $corner: $unconstrained unconstrained endpoints, listed in $check_file"
    }

    # slack
    set setup_worst [worst_slack -max]
    set setup_total [total_negative_slack -max]
    set hold_worst [worst_slack -min]
    set hold_total [total_negative_slack -min]
    puts $summary [format "%-11s %-6s %10s %12s %10s %12s %13d" $mode $corner \
        [figure $setup_worst] [figure $setup_total] [figure $hold_worst] [figure $hold_total] $unconstrained]

    # hold at the registers and regfiles inside the copies, against the partition's own sign-off,
    # which sets the partition's repair margin
    set inside {}
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 50] {
        if {[string match u_decoder*/* [get_full_name [get_property $path endpoint]]]} {
            lappend inside [get_property $path slack]
        }
    }
    set inside_worst [expr {[llength $inside] ? [format %.1f [tcl::mathfunc::min {*}$inside]] : "over 50"}]
    puts $summary [format "  %-9s %-6s hold WNS inside the partition copies %s" $mode $corner $inside_worst]
    flush $summary

    # setup is signed off at the slow corner, hold at both
    if {$corner eq "slow" && $setup_worst < 0} {
        lappend failures [format "%s %s: setup WNS %.1f ps" $mode $corner $setup_worst]
    }
    if {$hold_worst < 0} {
        lappend failures [format "%s %s: hold WNS %.1f ps" $mode $corner $hold_worst]
    }

    set paths $report_dir/${mode}_${corner}_paths.rpt
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $paths
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $paths
    report_checks -path_delay max -group_path_count 100 -format end -digits 1 >> $paths
    report_checks -path_delay min -group_path_count 100 -format end -digits 1 >> $paths
}
close $summary

# report sections
# a mode without a line of finite figures was not timed, which fails like a miss
set channel [open $summary_file]
set text [read $channel]
close $channel
foreach mode $modes {
    set line [lsearch -inline -regexp [split $text \n] "^$mode +$corner "]
    set figures [lrange $line 2 5]
    set timed [expr {[llength $figures] == 4}]
    foreach value $figures {
        if {![string is double -strict $value] || abs($value) > 1e9} {
            set timed 0
        }
    }
    if {!$timed} {
        lappend failures "$mode $corner: no finite setup and hold figures in $summary_file"
    }
    set paths $report_dir/${mode}_${corner}_paths.rpt
    if {![file exists $paths] || [file size $paths] == 0} {
        lappend failures "$mode $corner: empty path report $paths"
    }
}

puts $text
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}
puts "flat timing at $corner: every mode timed, no unconstrained endpoint, no negative slack"

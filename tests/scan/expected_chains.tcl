lassign $argv level_report partition_report

proc read_report {path} {
    set file [open $path]
    set rows [lrange [split [string trim [read $file]] \n] 1 end]
    close $file
    lmap row $rows {split $row \t}
}

set partition_chains {}
if {$partition_report ne ""} {
    foreach row [read_report $partition_report] {
        lassign $row chain clock length parity
        dict set partition_chains $chain [list $length $parity]
    }
}

# one line a chain: chain number, flops, and 1 where the chain inverts
foreach row [read_report $level_report] {
    lassign $row chain clock length parity first
    if {$length eq "partition"} {
        if {![regexp {scan_in\[(\d+)\]$} $first -> inner] || ![dict exists $partition_chains $inner]} {
            error "chain $chain enters a partition at $first, which the partition's report lacks"
        }
        lassign [dict get $partition_chains $inner] length parity
    }
    puts "$chain $length [expr {$parity eq "odd"}]"
}

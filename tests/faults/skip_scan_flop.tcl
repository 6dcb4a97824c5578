# deliberate test bug: the second flop of chain 0 takes its scan input from the net ahead of the
# first, so the chain is one flop short and the first flop hangs on no chain
set database $::env(FAULT_DATABASE)
read_db $database
set block [ord::get_db_block]

# the scan flop that a net reaches through buffers and inverters
proc next_flop {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    error "no scan flop behind [$net getName]"
}

set first [next_flop [[$block findBTerm {scan_in[0]}] getNet]]
set second [next_flop [[$first findITerm QN] getNet]]
set ahead [[$first findITerm SI] getNet]
set input [$second findITerm SI]
$input disconnect
$input connect $ahead
puts "[$second getName] now takes [$ahead getName], ahead of [$first getName]"

write_db $database.damaged
file rename -force $database.damaged $database

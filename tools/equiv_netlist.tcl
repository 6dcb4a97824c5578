read_db $::env(EQUIV_DATABASE)
set block [ord::get_db_block]

# scan outputs
# the chains are stitched in the layout while the RTL ties these outputs low, so they are
# compared on neither side; the nets stay behind as inner wires
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match $::env(EQUIV_REMOVED_PORTS) [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {!$removed} {
    error "no port matches $::env(EQUIV_REMOVED_PORTS)"
}

# taps, fill and decap have no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
puts "netlist of [$block getName]: $removed scan outputs removed"

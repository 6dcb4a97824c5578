read_db $::env(EQUIV_DATABASE)
set block [ord::get_db_block]

# scan outputs
# against the RTL the chains are left out, because they are stitched in the layout while the
# RTL ties these outputs low; the nets stay behind as inner wires
set removed 0
set removed_ports [expr {[info exists ::env(EQUIV_REMOVED_PORTS)] ? $::env(EQUIV_REMOVED_PORTS) : ""}]
if {$removed_ports ne ""} {
    foreach bterm [$block getBTerms] {
        if {[string match $removed_ports [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
            incr removed
        }
    }
    if {!$removed} {
        error "no port matches $removed_ports"
    }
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

set written 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $physical} {
        incr written
    }
}

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
puts "netlist of [$block getName]: $written instances, $removed ports removed"

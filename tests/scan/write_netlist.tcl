read_db $::env(SCAN_DATABASE)

# taps, fill and decap have no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)

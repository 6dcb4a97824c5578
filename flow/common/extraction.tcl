# Extracts the routes into a SPEF with the cut resistances that the platform gives its own
# estimates. The technology LEF has none, and without them the flow's extraction read hold up
# to 6 ps better than sign-off's, which counts them.
proc extract_routes {spef} {
    set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
    set cuts 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer resistance]} {
            [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
            incr cuts
        }
    }
    close $channel
    if {$cuts == 0} {
        error "no cut resistance in $::env(PLATFORM_DIR)/setRC.tcl"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# cells, macros and the M5 straps; rails, taps and the M6 straps hidden
set hidden {M1 M2 M6 V1 V2 V3 V4 V5}
if {[info exists ::env(PICTURE_HIDDEN_LAYERS)]} {
    set hidden $::env(PICTURE_HIDDEN_LAYERS)
}
set options {}
foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Instances/Physical/* false}
lappend options -display_option {Misc/Instances/Names false}

# a routed view shows the signal wires, which the supply grid would cover
if {[info exists ::env(PICTURE_SIGNALS)]} {
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
save_image -resolution 0.08 {*}$options $::env(PICTURE)

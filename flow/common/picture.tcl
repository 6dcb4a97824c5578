read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# cells, macros and the M5 straps; rails, taps and the M6 straps hidden
set options {}
foreach layer {M1 M2 M6 V1 V2 V3 V4 V5} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Instances/Physical/* false}
lappend options -display_option {Misc/Instances/Names false}
save_image -resolution 0.08 {*}$options $::env(PICTURE)

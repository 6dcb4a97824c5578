read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# only the macros and the touched cells are kept; highlights would need the GUI, which does not
# draw offscreen
set changed {}
set file [open $::env(CHANGED_CELLS)]
while {[gets $file line] >= 0} {
    dict set changed $line 1
}
close $file
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $changed [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Instances/Names false}
save_image -resolution 0.08 {*}$options $::env(PICTURE)

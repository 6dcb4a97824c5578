read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# the supply grid would cover cells, macros and pins
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names true} \
    $::env(PICTURE)

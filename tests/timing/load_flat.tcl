source [file join [file dirname [info script]] libraries.tcl]

# both levels' netlists, linked with the partition's module hierarchy kept, so that each copy takes
# the partition's parasitics under its own instance path
proc read_flat_netlists {top_dir partition_dir} {
    read_verilog [require_file $top_dir/layout/final.v]
    read_verilog [require_file $partition_dir/layout/final.v]
}

# The instance path given to read_spef is joined to the file's names with a slash, so a file
# that divides its names otherwise would leave the copies unannotated.
proc require_spef {path} {
    set channel [open [require_file $path]]
    set header [read $channel 4096]
    close $channel
    if {![regexp -line {^\*DIVIDER /$} $header]} {
        error "$path does not divide its names with a slash"
    }
    return $path
}

# Linking again is the only way to drop the previous mode's constraints, and it drops the
# parasitics too, so both are read for every mode. The top's parasitics are read again after
# the SDC, because its set_load is timed wrongly until then.
proc link_flat_mode {top partition mode sdc corner top_dir partition_dir clock_tree_built} {
    link_design -hier $top

    set copies [get_cells -filter "ref_name == $partition" *]
    if {[llength $copies] == 0} {
        error "no instance of $partition in $top"
    }
    # sign-off names its parasitics after the kit's corners
    set spef_name [dict get {slow SS fast FF typical TT} $corner]
    set partition_spef [require_spef $partition_dir/parasitics/$spef_name.spef]
    foreach copy $copies {
        read_spef -path [get_full_name $copy] $partition_spef
    }
    set top_spef [require_spef $top_dir/parasitics/$spef_name.spef]
    read_spef $top_spef

    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built $clock_tree_built
    read_sdc [require_file $sdc]
    read_spef $top_spef

    # The top's SDC knows the partition only as a block, so the 10% derate that the partition's
    # own SDC puts on its typical-only regfiles is repeated here.
    set regfiles [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
    set_timing_derate -early 0.90 -cell_delay $regfiles
    set_timing_derate -late 1.10 -cell_delay $regfiles

    return [lmap copy $copies {get_full_name $copy}]
}

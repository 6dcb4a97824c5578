set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

# scan flop of the same drive and threshold voltage for each flip-flop
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block "scan_loop_$swapped"]
    }
    set location [$inst getLocation]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    $scan setLocation {*}$location
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable

    # SI loops back from the flop's own QN until the chains are stitched after placement
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}

# any other sequential cell would have no scan twin
set left {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]]} {
        lappend left "[$inst getName] ([[$inst getMaster] getName])"
    }
}
if {[llength $left]} {
    error "flip-flops without a scan twin: [lrange $left 0 9]"
}
puts "scan swap: $swapped flip-flops"

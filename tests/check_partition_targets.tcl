source $::env(SCRIPTS_DIR)/load.tcl

# the placed database by default, or the routed one with CHECK_STAGE=6_final
set stage 3_place
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne ""} {
    set stage $::env(CHECK_STAGE)
}
foreach suffix {odb sdc} {
    if {![file exists $::env(RESULTS_DIR)/$stage.$suffix]} {
        error "missing $::env(RESULTS_DIR)/$stage.$suffix"
    }
}
load_design $stage.odb $stage.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures {}
proc microns {value} {
    ord::dbu_to_microns $value
}

# flow settings
set top_layer M6
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
    lappend failures "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $top_layer"
}
if {"DFFHQx4_ASAP7*" ni $::env(DONT_USE_CELLS)} {
    lappend failures "DONT_USE_CELLS lacks DFFHQx4, which has no scan twin"
}

# supply wires up to the top layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend failures "supply wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
}

# signal wires up to the top layer, once routed
set routed_nets 0
set layer_shapes {}
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    incr routed_nets
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        dict incr layer_shapes [$layer getName]
        if {[$layer getRoutingLevel] > $top_level} {
            lappend failures "net [$net getName] is routed on [$layer getName]"
            break
        }
    }
}
if {$stage ne "3_place" && $routed_nets == 0} {
    lappend failures "$stage has no routed signal net"
}

# pins: signals on the south edge, supplies on the top layer
set die [$block getDieArea]
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$term getSigType] in {POWER GROUND}} {
                if {$layer ne $top_layer} {
                    lappend failures "supply pin [$term getName] on $layer"
                }
            } elseif {[$box yMin] != [$die yMin]} {
                lappend failures "pin [$term getName] is not on the south edge"
            } elseif {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend failures "pin [$term getName] on $layer"
            }
        }
    }
}

# width: two copies and a channel must fit the arm of the top's L beside the notch, which the
# partition's own sign-off, bounding only its area, does not hold
set width [microns [$die dx]]
if {$width > $::env(PARTITION_MAX_WIDTH)} {
    lappend failures [format "die is %.2f um wide, wider than the %.2f um that the top's arm leaves" $width $::env(PARTITION_MAX_WIDTH)]
}

# macros
# a regfile's pins are on the left edge of its master; path memories stand on the core's east and west edges
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set edge_gap [ord::microns_to_dbu 0.1]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    switch [$inst getOrient] {
        R0 - MX {
            set facing [expr {$middle > $centre}]
        }
        MY - R180 {
            set facing [expr {$middle < $centre}]
        }
        default {
            set facing 0
        }
    }
    if {!$facing} {
        lappend failures "macro $name ([$inst getOrient]) does not face the centre"
    }
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        set west [expr {[$box xMin] - [$core xMin]}]
        set east [expr {[$core xMax] - [$box xMax]}]
        if {min($west, $east) > $edge_gap} {
            lappend failures "path memory $name stands [microns [expr {min($west, $east)}]] um from the core's edge"
        }
    }
}

# keep-outs: no cell in a macro's halo
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {![string match CORE* [$master getType]]} {
        continue
    }
    if {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo_x && [$keep xMin] - $halo_x < [$box xMax]
            && [$box yMin] < [$keep yMax] + $halo_y && [$keep yMin] - $halo_y < [$box yMax]} {
            lappend failures "cell [$inst getName] inside the halo of [$macro getName]"
        }
    }

    # scan: every flip-flop is a scan flop with its enable on scan_en
    set cell [$master getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $cell]} {
        lappend failures "flip-flop [$inst getName] ($cell) has no scan"
    } elseif {[string match SDFH* $cell] || [string match ICG* $cell]} {
        set enable [$inst findITerm SE]
        set inversions 0
        while {1} {
            set net [$enable getNet]
            if {$net eq "NULL"} {
                break
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName] -> kind]} {
                break
            }
            incr inversions [string match *INV $kind]
            set enable [[$driver getInst] findITerm A]
        }
        if {$net eq "NULL" || $inversions % 2 || "scan_en" ni [lmap term [$net getBTerms] {$term getName}]} {
            lappend failures "scan enable of [$inst getName] does not come from scan_en"
        }
        if {[string match SDFH* $cell]} {
            incr scan_flops
        }
    }
}

# utilization of cells, taps and macros, fill and decap excluded
# the routed database must sit at 52% within half a point; a placement, which the tree and the
# repairs only add to, must not be above that band already
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_target 52.0
set utilization_tolerance 0.5
if {$stage eq "6_final" && abs($utilization - $utilization_target) > $utilization_tolerance} {
    lappend failures [format "utilization %.2f%% is not %.1f%% within %.1f points" $utilization $utilization_target $utilization_tolerance]
}
if {$stage ne "6_final" && $utilization > $utilization_target + $utilization_tolerance} {
    lappend failures [format "utilization %.2f%% at placement is above %.1f%%" $utilization [expr {$utilization_target + $utilization_tolerance}]]
}

puts "stage $stage"
puts [format "utilization %.2f%% (cells and taps %.1f um2, macros %.1f um2, core %.1f um2), %d macros, %d scan flops" \
    $utilization $cell_area $macro_area $core_area [llength $macros] $scan_flops]
if {$routed_nets} {
    puts "$routed_nets routed signal nets, shapes by top layer: $layer_shapes"
}
if {[llength $failures]} {
    puts [join [lrange $failures 0 49] \n]
    error "floorplan and scan targets: [llength $failures] faults"
}
puts "floorplan and scan targets are met"

# a database of the router's own, or a DEF read against the flow's LEFs
if {[info exists ::env(CHECK_DATABASE)] && $::env(CHECK_DATABASE) ne ""} {
    set source $::env(CHECK_DATABASE)
    if {![file exists $source]} {
        error "missing $source"
    }
    read_db $source
} else {
    set source $::env(CHECK_DEF)
    if {![file exists $source]} {
        error "missing $source"
    }
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $source
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures {}
set figures {}

proc fail {message} {
    lappend ::failures $message
}

proc um {value} {
    ord::dbu_to_microns $value
}

proc overlaps {box left bottom right top} {
    expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}
}

proc covers {box left bottom right top} {
    expr {[$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] <= $bottom && [$box yMax] >= $top}
}

proc routing_level {name} {
    [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

# outline: the notch is the northeast quarter of the die
set die [$block getDieArea]
set core [$block getCoreArea]
set middle_x [expr {[$die xMin] + [$die dx] / 2}]
set middle_y [expr {[$die yMin] + [$die dy] / 2}]
set notch [list $middle_x $middle_y [$die xMax] [$die yMax]]
dict set figures die "[um [$die dx]] x [um [$die dy]] um"

# notch: cells, rows, blockages, obstructions, grid and wires
set top_layer M7
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$notch]} {
        fail "instance [$inst getName] lies in the notch"
    }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$notch]} {
        fail "row [$row getName] reaches into the notch"
    }
}
set fenced 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox] {*}$notch]} {
        set fenced 1
    }
}
if {!$fenced} {
    fail "no hard placement blockage covers the notch"
}
for {set level 1} {$level <= [routing_level $top_layer]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set obstructed 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [covers $box {*}$notch]} {
            set obstructed 1
        }
    }
    if {!$obstructed} {
        fail "no [$layer getName] routing blockage covers the notch"
    }
}
set top_level [routing_level $top_layer]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box {*}$notch]} {
                fail "[$net getName] strap or via in the notch at ([um [$box xMin]], [um [$box yMin]])"
                break
            }
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
                fail "[$net getName] strap above $top_layer"
                break
            }
        }
    }
}

# pins: ingest on the west edge, the rest on the south edge, none on the notch edges
lassign {20.0 165.0} ingest_from ingest_to
lassign {10.0 175.0} south_from south_to
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                fail "pin $name is on [$layer getName], above $top_layer"
            }
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {([$box yMax] == [$die yMax] && [$box xMax] > $middle_x) || ([$box xMax] == [$die xMax] && [$box yMax] > $middle_y)} {
                fail "pin $name at ($x, $y) is on a notch edge"
            }
            if {[string match llr_* $name]} {
                if {[$box xMin] != [$die xMin] || $y < $ingest_from || $y > $ingest_to} {
                    fail "pin $name at ($x, $y) is not on the west edge between y $ingest_from and $ingest_to"
                }
            } elseif {[$box yMin] != [$die yMin] || $x < $south_from || $x > $south_to} {
                fail "pin $name at ($x, $y) is not on the south edge between x $south_from and $south_to"
            }
        }
    }
}

# decoder copies: west arm in R0 with pins south, south arm in MX with pins north
set partition_master $::env(PARTITION_NAME)
set arms {
    u_decoder0 {west R0 south}
    u_decoder1 {west R0 south}
    u_decoder2 {south MX north}
    u_decoder3 {south MX north}
}
set partition_area 0
dict for {name plan} $arms {
    lassign $plan arm orient side
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "partition copy $name is missing"
        continue
    }
    set master [$inst getMaster]
    if {[$master getName] ne $partition_master} {
        fail "$name is a [$master getName], not a $partition_master"
    }
    if {[$inst getOrient] ne $orient} {
        fail "$name is in [$inst getOrient], not $orient"
    }
    set box [$inst getBBox]
    if {$arm eq "west"} {
        set region [list [$die xMin] $middle_y $middle_x [$die yMax]]
    } else {
        set region [list $middle_x [$die yMin] [$die xMax] $middle_y]
    }
    lassign $region left bottom right top
    if {[$box xMin] < $left || [$box yMin] < $bottom || [$box xMax] > $right || [$box yMax] > $top} {
        fail "$name lies outside the $arm arm"
    }
    set edge [expr {$side eq "south" ? [$box yMin] : [$box yMax]}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        if {($side eq "south" && [$pin yMin] != $edge) || ($side eq "north" && [$pin yMax] != $edge)} {
            fail "$name pin [[$iterm getMTerm] getName] is not on its $side edge"
            break
        }
    }
    set partition_area [expr {$partition_area + [um [$box dx]] * [um [$box dy]]}]
}
set channel_limit 12.0
foreach pair {{u_decoder0 u_decoder1} {u_decoder2 u_decoder3}} {
    lassign [lmap name $pair {$block findInst $name}] left right
    if {$left eq "NULL" || $right eq "NULL"} {
        continue
    }
    set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    dict set figures "channel [join $pair -]" "$channel um"
    if {$channel < 0 || $channel > $channel_limit} {
        fail "channel between [join $pair " and "] is $channel um, outside 0 to $channel_limit um"
    }
}
set partition_top_layer M6
set partition [[ord::get_db] findMaster $partition_master]
if {$partition ne "NULL"} {
    foreach mterm [$partition getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > [routing_level $partition_top_layer]} {
                    fail "partition pin [$mterm getName] is on [$layer getName]"
                }
            }
        }
    }
    foreach box [$partition getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [routing_level $partition_top_layer]} {
            fail "partition obstruction on [$layer getName]"
        }
    }
}

# signal wires, once routed: none in the notch, none above the top layer, and only the top layer
# over a partition copy, whose pins the wires reach from outside its edge
set pin_reach [ord::microns_to_dbu 0.5]
set covered {}
dict for {name plan} $arms {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        set box [$inst getBBox]
        lappend covered [list $name [expr {[$box xMin] + $pin_reach}] [expr {[$box yMin] + $pin_reach}] \
            [expr {[$box xMax] - $pin_reach}] [expr {[$box yMax] - $pin_reach}]]
    }
}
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
    set faults {}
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
        set level [$layer getRoutingLevel]
        dict incr layer_shapes [$layer getName]
        set box [$shape getBox]
        if {[overlaps $box {*}$notch]} {
            dict set faults notch "net [$net getName] is routed into the notch at ([um [$box xMin]], [um [$box yMin]])"
        }
        if {$level > $top_level} {
            dict set faults layer "net [$net getName] is routed on [$layer getName], above $top_layer"
        }
        if {$level < $top_level} {
            foreach copy $covered {
                if {[overlaps $box {*}[lrange $copy 1 end]]} {
                    dict set faults [lindex $copy 0] "net [$net getName] crosses [lindex $copy 0] on [$layer getName]"
                }
            }
        }
    }
    foreach message [dict values $faults] {
        fail $message
    }
}
dict set figures "routed signal nets" $routed_nets
if {$routed_nets} {
    dict set figures "shapes by top layer" $layer_shapes
}

# banks: two columns in the corner quadrant, pins facing the channel between them
set bank_master fakeram_256x64
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
        lappend banks $inst
    }
}
if {[llength $banks] != 8} {
    fail "expected 8 $bank_master banks, found [llength $banks]"
}
set columns [lsort -integer -unique [lmap inst $banks {[$inst getBBox] xMin}]]
if {[llength $columns] != 2} {
    fail "banks stand in [llength $columns] columns, not 2"
}
set bank_area 0
foreach inst $banks {
    set box [$inst getBBox]
    set bank_area [expr {$bank_area + [um [$box dx]] * [um [$box dy]]}]
    if {[$box xMax] > $middle_x || [$box yMax] > $middle_y} {
        fail "bank [$inst getName] lies outside the corner quadrant"
    }
    set facing [expr {[$box xMin] == [lindex $columns 0] ? [$box xMax] : [$box xMin]}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMin] != $facing && [$pin xMax] != $facing} {
            fail "bank [$inst getName] does not face the channel between the columns"
            break
        }
    }
}

# utilization over the L: cells and taps, decoder copies and banks over the core less the notch
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set cut_width [expr {max(0, [$core xMax] - $middle_x)}]
set cut_height [expr {max(0, [$core yMax] - $middle_y)}]
set l_area [expr {[um [$core dx]] * [um [$core dy]] - [um $cut_width] * [um $cut_height]}]
set utilization [expr {100.0 * ($cell_area + $partition_area + $bank_area) / $l_area}]
# the routed database must sit at 52% within half a point; a placement, which the tree and the
# repairs only add to, must not be above that band already
set utilization_target 52.0
set utilization_tolerance 0.5
set routed [expr {$routed_nets > 0}]
dict set figures "core of the L" [format "%.1f um2" $l_area]
dict set figures "cells and taps" [format "%.1f um2" $cell_area]
dict set figures "partitions" [format "%.1f um2" $partition_area]
dict set figures "banks" [format "%.1f um2" $bank_area]
dict set figures "utilization over the L" [format "%.2f%%" $utilization]
if {$routed && abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "utilization over the L is %.2f%%, not %.1f%% within %.1f points" $utilization $utilization_target $utilization_tolerance]
}
if {!$routed && $utilization > $utilization_target + $utilization_tolerance} {
    fail [format "utilization over the L is %.2f%% at placement, above %.1f%%" $utilization [expr {$utilization_target + $utilization_tolerance}]]
}

# flow settings: layers
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
    fail "the flow routes up to $::env(MAX_ROUTING_LAYER), not $top_layer"
}

# scan: every flip-flop is a scan flop
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain} {
    fail "$plain flip-flops have no scan input"
}

puts "checked $source"
dict for {name value} $figures {
    puts [format "%-28s %s" $name $value]
}
if {[llength $failures]} {
    puts [join $failures \n]
    puts "top floorplan: [llength $failures] faults"
    exit 1
}
puts "top floorplan: notch, pins, partitions, banks, utilization, layers and scan flops are clean"

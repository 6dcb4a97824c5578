set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set notch_left [ord::dbu_to_microns [expr {[$die xMin] + [$die dx] / 2}]]
set notch_bottom [ord::dbu_to_microns [expr {[$die yMin] + [$die dy] / 2}]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

proc size_of {master} {
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc pin_pitch {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
            return [ord::dbu_to_microns [$layer getPitch]]
        }
    }
    error "[$master getName] has no signal pin"
}

proc snap {value step {direction floor}} {
    if {$direction eq "ceil"} {
        set steps [expr {ceil($value / $step - 1e-6)}]
    } else {
        set steps [expr {floor($value / $step + 1e-6)}]
    }
    expr {round($steps * $step * 1000) / 1000.0}
}

# decoder copies
foreach index {0 1 2 3} {
    if {[$block findInst u_decoder$index] eq "NULL"} {
        error "partition copy u_decoder$index not found"
    }
}
set decoder_master [[$block findInst u_decoder0] getMaster]
lassign [size_of $decoder_master] width height
set track [pin_pitch $decoder_master]
set partition_channel 5.4
set notch_clearance 1.08
set south_strip 15.12
set west_arm [expr {$notch_left - $notch_clearance - $core_left}]
set south_arm [expr {$core_right - $notch_left}]
foreach arm {west south} room [list $west_arm $south_arm] {
    if {2 * $width + $partition_channel > $room} {
        error "two partitions of $width um and a $partition_channel um channel do not fit the $arm arm ($room um)"
    }
}

# west arm: R0, pins on the south edge towards the dispatcher, packed against the notch;
# each copy starts on a track of its pin layer, where place_macro leaves it
set upper_y [snap $notch_bottom $row_height ceil]
set east_x [snap [expr {$notch_left - $notch_clearance - $width}] $track]
set west_x [snap [expr {$east_x - $partition_channel - $width}] $track]
place_macro -macro_name u_decoder0 -location [list $west_x $upper_y] -orientation R0
place_macro -macro_name u_decoder1 -location [list $east_x $upper_y] -orientation R0

# south arm: MX, pins on the north edge, below the strip that leads west to the dispatcher
set lower_y [snap [expr {$notch_bottom - $south_strip - $height}] $row_height]
set far_x [snap [expr {$core_right - $width}] $track]
set near_x [snap [expr {$far_x - $partition_channel - $width}] $track]
place_macro -macro_name u_decoder2 -location [list $near_x $lower_y] -orientation MX
place_macro -macro_name u_decoder3 -location [list $far_x $lower_y] -orientation MX

# the channels between copies are too narrow for tapped rows
foreach pair {{u_decoder0 u_decoder1} {u_decoder2 u_decoder3}} {
    lassign [lmap name $pair {[$block findInst $name] getBBox}] left right
    set channel [lmap value [list [$left xMax] [$left yMin] [$right xMin] [$right yMax]] {ord::dbu_to_microns $value}]
    create_blockage -region $channel
}

# banks
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        dict set banks [$inst getName] $inst
    }
}
if {[dict size $banks] != 8} {
    error "expected 8 fakeram_256x64 banks, found [dict size $banks]"
}
set bank_master [[lindex [dict values $banks] 0] getMaster]
lassign [size_of $bank_master] bank_width bank_height
set bank_track [pin_pitch $bank_master]

# two columns east of the ingest, the west one mirrored so that both face the channel
# between them, where the bank multiplexers sit; bank edges stand between two M5 strap
# pairs, so that every strap over a bank lands whole on its M4 supply stripes
set ingest_width 27.0
set bank_channel 19.98
set bank_bottom 1.2
set bank_gap 1.2
set strap_pitch 5.4
set strap_clearance 2.0
set bank_pitch [expr {$bank_height + $bank_gap}]
set west_column [expr {$core_left + $strap_clearance + [snap $ingest_width $strap_pitch]}]
set east_column [expr {$west_column + [snap [expr {$bank_width + $bank_channel}] $strap_pitch ceil]}]
set index 0
foreach name [lsort -dictionary [dict keys $banks]] {
    set row [expr {3 - $index % 4}]
    set y [snap [expr {$bank_bottom + $row * $bank_pitch}] $bank_track]
    if {$index < 4} {
        place_macro -macro_name $name -location [list $west_column $y] -orientation MY -exact
    } else {
        place_macro -macro_name $name -location [list $east_column $y] -orientation R0 -exact
    }
    incr index
}

# the short rows between stacked banks get no taps
set column_top [expr {$bank_bottom + 3 * $bank_pitch + $bank_height}]
foreach column [list $west_column $east_column] {
    create_blockage -region [list $column $bank_bottom [expr {$column + $bank_width}] $column_top]
}

foreach inst [concat [lmap index {0 1 2 3} {$block findInst u_decoder$index}] [dict values $banks]] {
    $inst setPlacementStatus FIRM
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]

# macro pins are on M4, so every macro starts on an M4 track step and on a site
set track [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set site 0.054
proc snap {value step} {
    expr {round(ceil($value / $step - 1e-6) * $step * 1000) / 1000.0}
}

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            dict set found [$inst getName] $inst
        }
    }
    return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

set path_memories [macros_of fakeregfile_64x64]
set channel_buffers [macros_of fakeregfile_128x64]
if {[llength $path_memories] < 4 || [llength $path_memories] > 8 || [llength $channel_buffers] != 1} {
    error "expected 4 to 8 fakeregfile_64x64 and 1 fakeregfile_128x64, found [llength $path_memories] and [llength $channel_buffers]"
}

# path memory columns on the west and east edges, from the north edge down, pins facing the centre
# they stand 28.08 um apart, a multiple of both the row height and the M4 pitch
set memory_master [[lindex $path_memories 0] getMaster]
set memory_width [ord::dbu_to_microns [$memory_master getWidth]]
set memory_height [ord::dbu_to_microns [$memory_master getHeight]]
set memory_pitch 28.08
set column_top [expr {floor(($core_top - $memory_height) / $track) * $track}]
set east_x [expr {floor(($core_right - $memory_width) / $site) * $site}]
set west_count [expr {([llength $path_memories] + 1) / 2}]
set index 0
foreach inst $path_memories {
    set row [expr {$index < $west_count ? $index : $index - $west_count}]
    set y [snap [expr {$column_top - $row * $memory_pitch}] $track]
    if {$index < $west_count} {
        place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0 -exact
    }
    incr index
}

# channel buffer on the south edge, pins facing the candidate pins and the centre
set channel_x [snap [expr {0.51 * $die_width}] $site]

# The first M5 track east of the buffer's pins must lie 6 nm past their inner end, as on the
# list-5 outline. With a track on the inner end, the vias' enclosures came within end-of-line
# spacing of the regfile's M4 supply stripes 24 nm further in, and 167 violations were left.
set m5_tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_tracks getGridPatternX 0] m5_origin m5_count m5_step
set pin_end 24
set track_gap 6
for {set step 0} {$step < 8} {incr step} {
    set left [ord::microns_to_dbu $channel_x]
    set past [expr {($m5_origin - $left - $pin_end) % $m5_step}]
    if {$past == $track_gap} {
        break
    }
    set channel_x [expr {round(($channel_x - $site) * 1000) / 1000.0}]
}
if {$past != $track_gap} {
    error "no place for the channel buffer within 8 sites of [snap [expr {0.51 * $die_width}] $site] um"
}
set channel_y [snap $core_bottom $track]
place_macro -macro_name [[lindex $channel_buffers 0] getName] -location [list $channel_x $channel_y] -orientation R0 -exact

foreach inst [concat $path_memories $channel_buffers] {
    $inst setPlacementStatus FIRM
}

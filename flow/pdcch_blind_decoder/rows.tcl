# rows end at every hard placement blockage (the notch, the channels between the decoder
# copies and the bank columns), because the tap inserter ignores blockages and would
# leave fixed taps under them
set block [ord::get_db_block]

set cuts 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set fence [$blockage getBBox]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= [$fence yMin] || [$box yMin] >= [$fence yMax]
                || [$box xMax] <= [$fence xMin] || [$box xMin] >= [$fence xMax]} {
            continue
        }
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        lassign [$row getOrigin] x y
        set sites [$row getSiteCount]
        odb::dbRow_destroy $row

        set left_sites [expr {([$fence xMin] - $x) / $spacing}]
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_w$cuts $site $x $y $orient HORIZONTAL $left_sites $spacing
        }
        set skipped [expr {([$fence xMax] - $x + $spacing - 1) / $spacing}]
        if {$skipped < $sites} {
            set right_x [expr {$x + $skipped * $spacing}]
            odb::dbRow_create $block ${name}_e$cuts $site $right_x $y $orient HORIZONTAL [expr {$sites - $skipped}] $spacing
        }
        incr cuts
    }
}
puts "rows cut at blockages: $cuts"

# sourced by every stage as it loads the design, in place of the platform's own file
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# The router's hold repair keeps slack in hand at every end that already meets the margin: at
# the top's global routing it went on from 1,063 buffers, with no end under the margin, to
# 2,471. Ends that meet the margin are left as they are, so the margin alone sets the padding.
if {[info commands ::stock_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::stock_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::stock_repair_timing_helper {*}$args -hold_missed_only
    }
}

# the base partition misses 1.250 ns by a few ps on sign-off's parasitics; the round aims well
# past that, for the flat timing of the four copies and for the round's own estimate
set setup_margin 35

# hold meets by only 0.9 ps at the fast corner, so buffers go only where a change breaks it; a
# margin just under zero stops the repair from padding ends that meet narrowly
set hold_margin -0.1

set setup_moves {sizeup vt_swap buffer clone split}
source [file join [file dirname [info script]] .. round.tcl]

# the base partition meets 1.250 ns by 22 ps at sign-off; the round buys margin for the flat
# timing of the four copies, whose partition paths read a few ps worse than alone
set setup_margin 35

# hold meets by 11 ps at the fast corner, so buffers go only where a change breaks it; a margin
# just under zero stops the repair from padding ends that meet narrowly
set hold_margin -0.1

set setup_moves {sizeup vt_swap buffer clone split}
source [file join [file dirname [info script]] .. round.tcl]

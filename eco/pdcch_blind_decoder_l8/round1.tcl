# the top's own paths, the partitions' ports among them, are timed here through the B-stepping
# partition views; flat timing of the four copies is judged after the round
set setup_margin 30

# hold meets by 3.8 ps at the fast corner, so buffers go only where a change breaks it; a margin
# just under zero stops the repair from padding ends that meet narrowly
set hold_margin -0.1

set setup_moves {sizeup vt_swap buffer clone split}
source [file join [file dirname [info script]] .. round.tcl]

lassign $argv kit_folder output_file

# the kit models only the RVT cells, and the LVT and SLVT cells have the same functions, so each
# flavour gets a renamed copy with primitives and include guards of its own
set output [open $output_file w]
foreach flavour {R L SL} {
    foreach path [lsort [glob $kit_folder/asap7sc7p5t_*_RVT_*.v]] {
        set source [open $path]
        set text [read $source]
        close $source
        regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$flavour text
        regsub -all {altos_} $text altos_${flavour}_ text

        # flop outputs change 10 ps after the clock, so that a flop behind a clock gate, which
        # sees the edge a few zero-delay steps later, still takes its neighbour's old value
        regsub -all {\mbuf \((QN?), (int_fwire_IQN?)\)} $text {buf #0.01 (\1, \2)} text
        puts $output $text
    }
}
close $output

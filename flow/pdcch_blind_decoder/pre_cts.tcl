# the tree is routed on M5 and above, far below the platform's estimate of 51 ohm/um
set_wire_rc -clock -layer M5

# bank clock pins
# the tree builder would put the banks on a macro tree with the partitions and clock them
# well ahead of their registers, so their clock pins stay off the tree and join the register
# tree after it is built; the partitions stay on, and the tree counts their own insertion
set ::bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    set iterm [$inst findITerm clk]
    lappend ::bank_clock_pins $iterm
    $iterm disconnect
}
puts "clock tree: [llength $::bank_clock_pins] bank clock pins held off the tree"

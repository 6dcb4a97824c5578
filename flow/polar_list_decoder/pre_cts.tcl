# the tree is routed on M5 and M6, far below the platform's estimate of 51 ohm/um
set_wire_rc -clock -layer M5

# regfile clock pins
# the tree builder would give the regfiles a macro tree of their own and clock them well ahead
# of their flops, so their clock pins stay off the tree and join a register leaf after it is built
set ::regfile_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        lappend ::regfile_clock_pins $iterm
        $iterm disconnect
    }
}
puts "clock tree: [llength $::regfile_clock_pins] regfile clock pins held off the tree"

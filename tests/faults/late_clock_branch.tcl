# deliberate test bug: the clock buffer that drives the most flip-flops is swapped for a hold
# buffer, so the flip-flops behind it are clocked far later than the rest
set database $::env(FAULT_DATABASE)
read_db $database

set leaf ""
set most 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
        continue
    }
    set flops 0
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops > $most} {
        set leaf $inst
        set most $flops
    }
}
if {$leaf eq ""} {
    error "no clock buffer drives a flip-flop in $database"
}
set slow [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
puts "[$leaf getName] drives $most flip-flops: [[$leaf getMaster] getName] becomes [$slow getName]"
$leaf swapMaster $slow

write_db $database.damaged
file rename -force $database.damaged $database

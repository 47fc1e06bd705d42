# Gives the clock leaf with the most flops a hold buffer as its driver in a copy of the final
# database, so those flops are clocked late: check_layout must refuse the copy.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set leaf ""
set most 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set flops 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops > $most && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set leaf $net
        set buffer $driver
        set most $flops
    }
}
if {$leaf eq "" || ![$buffer swapMaster $weak]} {
    error "no buffered clock leaf to slow down"
}
puts "[$buffer getName] driving $most flops on [$leaf getName] is now [$weak getName]"
write_db $::env(BAD_DB)

# Adds a 10 um M5 run to one clock leaf net of a copy of the final database, next to the
# flop it clocks: check_layout must refuse the copy.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set leaf ""
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set leaf $net
        break
    }
}
if {$leaf eq ""} {
    error "no routed clock leaf net"
}
set box [[$inst findITerm CLK] getBBox]
set x [$box xMin]
set y [$box yMin]
set encoder [odb::dbWireEncoder]
$encoder append [$leaf getWire]
$encoder newPath [$tech findLayer M5] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + int([ord::microns_to_dbu 10.0])}] $y
$encoder end
puts "M5 run added to [$leaf getName]"
write_db $::env(BAD_DB)

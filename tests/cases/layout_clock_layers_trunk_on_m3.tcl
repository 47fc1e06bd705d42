# Adds a 10 um M3 run to the core clock root net of a copy of the final database, starting
# 5 um from the clock mux output: check_layout must refuse the copy.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set output [[$block findInst u_core_clock_mux.u_mux] findITerm Y]
set trunk [$output getNet]
if {[$trunk getWire] eq "NULL"} {
    error "[$trunk getName] is not routed"
}
set box [$output getBBox]
set x [expr {[$box xMax] + int([ord::microns_to_dbu 5.0])}]
set y [$box yMin]
set encoder [odb::dbWireEncoder]
$encoder append [$trunk getWire]
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + int([ord::microns_to_dbu 10.0])}]
$encoder end
puts "M3 run added to [$trunk getName]"
write_db $::env(BAD_DB)

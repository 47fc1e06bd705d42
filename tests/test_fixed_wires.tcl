# flow/clock_route.tcl's fix_wires and unfix_wires on a block made here from the kit's technology
# LEF (TECH_LEF): nets with wires of paths, junctions, extended points and tech vias, one with a
# non-default rule on its first path, and one with a rule on a junction, which is not re-encoded. Typed FIXED, the router's reader sees the first path
# as FIXED; typed ROUTED again, each wire must be as before and none listed as changed; a wire
# changed while fixed, and the wire left as it was, must each be listed.
#
#   TECH_LEF=.../asap7_tech_1x_201209.lef openroad -no_init -exit tests/test_fixed_wires.tcl
source [file join [file dirname [file normalize [info script]]] .. flow clock_route.tcl]
proc fail {message} {
    puts "FAIL: fixed_wires: $message"
    exit 1
}
set db [ord::get_db]
read_lef $::env(TECH_LEF)
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip test]
set m2 [$tech findLayer M2]
set m3 [$tech findLayer M3]
set via [$tech findVia VIA23]
if {$m2 eq "NULL" || $m3 eq "NULL" || $via eq "NULL"} { fail "the technology LEF has no M2, M3 or VIA23" }
proc make_wire {net {rule NULL} {junction_rule NULL}} {
    global m2 m3 via
    set e [odb::dbWireEncoder]
    $e begin [odb::dbWire_create $net]
    if {$rule eq "NULL"} {
        $e newPath $m2 ROUTED
    } else {
        $e newPath $m2 ROUTED $rule
    }
    $e addPoint 0 0
    set j [$e addPoint 2000 0]
    $e addTechVia $via
    $e addPoint 2000 1500
    if {$junction_rule eq "NULL"} {
        $e newPath $j ROUTED
    } else {
        $e newPath $j ROUTED $junction_rule
    }
    $e addPoint 2000 0
    $e addPoint 2000 -800 30
    $e end
}
set nets {}
foreach name {a b c} {
    set net [odb::dbNet_create $block $name]
    make_wire $net
    lappend nets $net
}
set rule [odb::dbTechNonDefaultRule_create $tech wide]
set layer_rule [odb::dbTechLayerRule_create $rule $m2]
$layer_rule setWidth 36
set ruled [odb::dbNet_create $block r]
make_wire $ruled $layer_rule
lappend nets $ruled
set ruled [odb::dbNet_create $block j]
make_wire $ruled NULL $layer_rule
set before [lmap net [concat $nets $ruled] {clock_preroute::wire_text [$net getWire]}]

# Typed FIXED and back, unchanged.
set state [clock_preroute::fix_wires [concat $nets $ruled]]
foreach net $nets {
    set d [odb::dbWireDecoder]
    $d begin [$net getWire]
    $d next
    if {[$d getWireType] ne "FIXED"} { fail "[$net getName]'s first path is [$d getWireType], not FIXED" }
}
if {[lindex $state 4 2] != 0} { fail "the wire with a rule on a junction was re-encoded" }
set changed [clock_preroute::unfix_wires $state]
if {[llength $changed]} { fail "unchanged wires listed as changed: $changed" }
set after [lmap net [concat $nets $ruled] {clock_preroute::wire_text [$net getWire]}]
if {$before ne $after} { fail "a wire typed FIXED and back differs from what it was" }

# A wire changed while fixed, and the wire that was left as it was, are listed.
set state [clock_preroute::fix_wires [concat $nets $ruled]]
set b [lindex $nets 1]
odb::dbWire_destroy [$b getWire]
set e [odb::dbWireEncoder]
$e begin [odb::dbWire_create $b]
$e newPath $m2 FIXED
$e addPoint 0 0
$e addPoint 2000 0
$e end
odb::dbWire_destroy [$ruled getWire]
make_wire $ruled
set changed [clock_preroute::unfix_wires $state]
if {[lsort $changed] ne {b j}} { fail "listed as changed: $changed, not b and j" }
puts "ok: fixed_wires types wires FIXED and back unchanged, and lists the wires that changed"

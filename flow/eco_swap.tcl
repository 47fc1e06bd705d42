# Flavour swap on a routed database: each named cell takes another threshold flavour of the same
# cell. ASAP7's flavours share outline and pin shapes, so the wires stay as they are; only the
# GDS is merged again.
# An empty ECO_SWAPS writes the source database unchanged.
foreach name {ECO_SOURCE_DB ECO_TARGET_DB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_swap.tcl: $name is not set"
    }
}
if {![info exists ::env(ECO_SWAPS)]} {
    error "eco_swap.tcl: ECO_SWAPS is not set"
}
if {[llength $::env(ECO_SWAPS)] % 2} {
    error "eco_swap.tcl: ECO_SWAPS holds '$::env(ECO_SWAPS)', not pairs of instance and master"
}
read_db $::env(ECO_SOURCE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

# SWAPS
foreach {name master_name} $::env(ECO_SWAPS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_swap.tcl: no instance $name"
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco_swap.tcl: no master $master_name"
    }
    set old [$inst getMaster]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
        error "eco_swap.tcl: $master_name has another outline than [$old getName]"
    }
    if {[pin_shapes $old] ne [pin_shapes $master]} {
        error "eco_swap.tcl: $master_name has other pin shapes than [$old getName]"
    }
    $inst swapMaster $master
    puts "eco_swap: $name from [$old getName] to $master_name"
}
if {![llength $::env(ECO_SWAPS)]} {
    puts "eco_swap: no swaps"
}

# SUPPLIES
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "eco_swap.tcl: [$inst getName]/[[$iterm getMTerm] getName] on no net"
        }
    }
}
write_db $::env(ECO_TARGET_DB)

# Usage: FLOORPLAN_DB=placed.odb FLOW_VARS=vars.tcl openroad -no_init -exit scripts/check_floorplan.tcl

set failures 0
proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}
proc pass {message} {
    puts "ok: $message"
}

# INPUTS
foreach name {FLOORPLAN_DB FLOW_VARS} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL: $name is not set or not readable"
        exit 1
    }
}
source $::env(FLOW_VARS)
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# TARGETS
# The specification's floorplan figures, held here apart from the scripts that build it.
# The unturned cell table (166.6 um tall) sets the core height, and the 2:1 shape then gives the
# core a utilization well below the 53% starting figure.
set die_outline {0 0 346.14 174.15}
set core_outline {1.08 1.08 345.06 173.07}
set min_utilization 30.0
set max_utilization 53.0
set target_aspect 2.0
set pin_channel 15.0
set flush_tolerance 0.1
set sliver_allowed {{u_cell_table.u_macro south}}
set sliver_min 4.0
set signal_top_layer M7
set max_slvt_pct 25.0
set clock_trunk_layers {M5 M7}
set clock_leaf_layers {M2 M4}
set macro_plan {
    u_cell_table.u_macro  fakeram7_2048x39 MY  east
    u_sort_list.u_macro   fakeram_256x64   R0  west
    u_det_bank0.u_macro   fakeram_256x64   MY  east
    u_det_bank1.u_macro   fakeram_256x64   R0  west
    u_det_bank2.u_macro   fakeram_256x64   MY  east
    u_det_bank3.u_macro   fakeram_256x64   R0  west
    u_union_table.u_macro fakeram_256x64   R0  west
    u_moment0.u_macro     fakeram_256x64   R0  west
    u_moment1.u_macro     fakeram_256x64   R0  west
    u_moment2.u_macro     fakeram_256x64   R0  west
}

# FLOW SETTINGS
foreach {name expected} [list DIE_AREA $die_outline CORE_AREA $core_outline] {
    if {![info exists ::env($name)] || [llength $::env($name)] != 4
            || [lmap value $::env($name) {format %.3f $value}] ne [lmap value $expected {format %.3f $value}]} {
        fail "flow setting $name is [expr {[info exists ::env($name)] ? $::env($name) : "unset"}], not $expected"
    } else {
        pass "flow setting $name = $expected"
    }
}
set layer_order [lmap layer [$tech getLayers] {
    expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}
}]
proc layer_index {name} {
    return [lsearch -exact $::layer_order $name]
}
proc check_layer_range {what low_name high_name low high} {
    foreach name [list $low_name $high_name] {
        if {![info exists ::env($name)] || [layer_index $::env($name)] < 0} {
            fail "$what: $name is not set to a routing layer"
            return
        }
    }
    if {$::env($low_name) ne $low || $::env($high_name) ne $high} {
        fail "$what are $::env($low_name)-$::env($high_name), not $low-$high"
    } else {
        pass "$what are $low-$high"
    }
}
if {[layer_index $::env(MAX_ROUTING_LAYER)] > [layer_index $signal_top_layer]
        || [layer_index $::env(MIN_ROUTING_LAYER)] < 0} {
    fail "signal layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) leave M1-$signal_top_layer"
} else {
    pass "signal layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) within M1-$signal_top_layer"
}
check_layer_range "clock trunk layers" MIN_CLK_ROUTING_LAYER MAX_CLK_ROUTING_LAYER {*}$clock_trunk_layers
check_layer_range "clock leaf layers" MIN_CLK_LEAF_ROUTING_LAYER MAX_CLK_LEAF_ROUTING_LAYER {*}$clock_leaf_layers

# CORE AND UTILIZATION
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set die [$block getDieArea]
foreach {what box expected} [list die $die $die_outline core $core $core_outline] {
    set actual [lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [um $dbu]}]
    if {$actual ne [lmap value $expected {format %.3f $value}]} {
        fail "$what outline is $actual, not $expected"
    } else {
        pass "$what outline $actual"
    }
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $target_aspect) > 0.02 * $target_aspect} {
    fail [format "core %.1f x %.1f um is %.3f:1, not %.1f:1" [um [$core dx]] [um [$core dy]] $aspect $target_aspect]
} else {
    pass [format "core %.1f x %.1f um, %.3f:1" [um [$core dx]] [um [$core dy]] $aspect]
}
set cell_area 0.0
set macro_area 0.0
set unplaced {}
set outside {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
}
if {[llength $unplaced]} {
    fail "[llength $unplaced] instances unplaced, for example [lrange $unplaced 0 4]"
} else {
    pass "every instance placed"
}
if {[llength $outside]} {
    fail "[llength $outside] instances outside the core, for example [lrange $outside 0 4]"
} else {
    pass "every instance inside the core"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$utilization < $min_utilization || $utilization > $max_utilization} {
    fail [format "utilization %.1f%% is outside %.0f%% to %.0f%%" $utilization $min_utilization $max_utilization]
} else {
    pass [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
        $utilization $cell_area $macro_area $core_area]
}

# MACROS
# Side of the macro that holds its signal pins, from the placed pin shapes.
proc pin_side {inst} {
    set box [$inst getBBox]
    set distance {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        dict lappend distance west [expr {[$pin xMin] - [$box xMin]}]
        dict lappend distance east [expr {[$box xMax] - [$pin xMax]}]
        dict lappend distance south [expr {[$pin yMin] - [$box yMin]}]
        dict lappend distance north [expr {[$box yMax] - [$pin yMax]}]
    }
    set sides {}
    dict for {side values} $distance {
        if {[tcl::mathfunc::max {*}$values] == 0} {
            lappend sides $side
        }
    }
    return $sides
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set planned [lmap {name master orientation side} $macro_plan {set name}]
foreach inst $macros {
    if {[$inst getName] ni $planned} {
        fail "macro [$inst getName] is not in the floorplan"
    }
}
set grid [$tech getManufacturingGrid]
set channel [ord::microns_to_dbu $pin_channel]
set tolerance [ord::microns_to_dbu $flush_tolerance]
foreach {name master orientation side} $macro_plan {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "macro $name is missing"
        continue
    }
    if {[[$inst getMaster] getName] ne $master} {
        fail "$name is a [[$inst getMaster] getName], not a $master"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ne $orientation} {
        fail "$name is turned [$inst getOrient], not $orientation"
    } else {
        pass "$name $orientation"
    }
    set sides [pin_side $inst]
    if {$sides ne [list $side]} {
        fail "$name has its pins on the [join $sides { and }] side, not $side"
    } else {
        pass "$name pins face $side"
    }
    lassign [box_of $inst] x0 y0 x1 y1
    if {$grid > 0 && ($x0 % $grid || $y0 % $grid)} {
        fail "$name is off the manufacturing grid"
    }
    switch -- $side {
        south { set front [list $x0 [expr {$y0 - $channel}] $x1 $y0] }
        north { set front [list $x0 $y1 $x1 [expr {$y1 + $channel}]] }
        west  { set front [list [expr {$x0 - $channel}] $y0 $x0 $y1] }
        east  { set front [list $x1 $y0 [expr {$x1 + $channel}] $y1] }
    }
    lassign $front f0 f1 f2 f3
    if {$f0 < [$core xMin] || $f1 < [$core yMin] || $f2 > [$core xMax] || $f3 > [$core yMax]} {
        fail "the $pin_channel um channel in front of $name leaves the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        if {[overlaps [box_of $inst] [box_of $other]]} {
            fail "$name overlaps [$other getName]"
        }
        if {[overlaps $front [box_of $other]]} {
            fail "[$other getName] stands in the $pin_channel um channel in front of $name"
        }
    }
    # A macro side near a core edge must sit on it, leaving no sliver of rows. The strip under
    # the cell table is meant: it holds the clock pins' muxes.
    foreach {gap edge} [list [expr {$x0 - [$core xMin]}] west [expr {[$core xMax] - $x1}] east \
                             [expr {$y0 - [$core yMin]}] south [expr {[$core yMax] - $y1}] north] {
        if {[list $name $edge] in $sliver_allowed} {
            if {$gap < [ord::microns_to_dbu $sliver_min]} {
                fail [format "the strip under %s is %.3f um, below %.1f um" $name [um $gap] $sliver_min]
            }
            continue
        }
        if {$gap > $tolerance && $gap < $channel} {
            fail [format "%s stands %.3f um off the %s core edge" $name [um $gap] $edge]
        }
    }
}

# KEEP-OUTS
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set intruders {}
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set keep_out [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
        if {[overlaps $keep_out [box_of $cell]]} {
            lappend intruders "[$cell getName] at [$inst getName]"
        }
    }
}
if {[llength $intruders]} {
    fail "[llength $intruders] cells inside macro halos, for example [lrange $intruders 0 2]"
} else {
    pass "no cell inside a macro halo of $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um"
}

# PINS
# Each line of the pin order file: edge, layer, then ports with buses bit-ascending along the edge.
proc port_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getName] eq $name} {
            return [list $bterm]
        }
        if {[regexp "^$name\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
            lappend bits [list $bit $bterm]
        }
    }
    return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}
set handle [open $::env(PIN_ORDER_FILE)]
set listed {}
while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} continue
    set ports [lassign $line edge layer]
    set previous ""
    set misplaced {}
    set count 0
    foreach port $ports {
        set bterms [port_bits $port]
        if {![llength $bterms]} {
            fail "pin order names $port, which the design lacks"
        }
        foreach bterm $bterms {
            lappend listed [$bterm getName]
            incr count
            set bpin [lindex [$bterm getBPins] 0]
            if {$bpin eq "" || [$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
                lappend misplaced "[$bterm getName] unplaced"
                continue
            }
            set box [lindex [$bpin getBoxes] 0]
            set pin_layer [[$box getTechLayer] getName]
            set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
            switch -- $edge {
                south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set position $centre_x }
                north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set position $centre_x }
                west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set position $centre_y }
                east  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set position $centre_y }
                default { fail "pin order has an unknown edge $edge"; break }
            }
            if {!$on_edge} {
                lappend misplaced "[$bterm getName] off the $edge edge"
            }
            if {$pin_layer ne $layer} {
                lappend misplaced "[$bterm getName] on $pin_layer"
            }
            if {$previous ne "" && $position <= $previous} {
                lappend misplaced "[$bterm getName] out of order"
            }
            set previous $position
        }
    }
    if {[llength $misplaced]} {
        fail "$edge edge: [llength $misplaced] pins wrong, for example [lrange $misplaced 0 3]"
    } else {
        pass "$edge edge: $count pins on $layer in order"
    }
}
close $handle
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $listed} {
        fail "port [$bterm getName] is not in the pin order"
    }
}
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[layer_index [[$box getTechLayer] getName]] > [layer_index $signal_top_layer]} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
if {[llength $high_pins]} {
    fail "signal pins above $signal_top_layer: [lrange $high_pins 0 4]"
} else {
    pass "no signal pin above $signal_top_layer"
}

# VT MIX
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr logic_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
    }
}
set slvt_share [expr {$logic_cells ? 100.0 * $slvt_cells / $logic_cells : 0.0}]
if {$logic_cells == 0 || $slvt_share > $max_slvt_pct} {
    fail [format "SLVT is %.1f%% of %d cells, above %.0f%%" $slvt_share $logic_cells $max_slvt_pct]
} else {
    pass [format "SLVT is %.1f%% of %d cells" $slvt_share $logic_cells]
}

# SUPPLIES
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    fail "[llength $unconnected] supply pins unconnected, for example [lrange $unconnected 0 4]"
} else {
    pass "every supply pin on a supply net"
}

# POWER GRID
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "$net grid: $message"
    } else {
        pass "$net grid reaches every supply pin"
    }
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all checks passed"

set block [ord::get_db_block]

# CONSTRAINTS
# From here on the clocks are propagated, and the port budgets count from the tree's arrivals.
# scan_en is left free in the flow, unlike in the sign-off modes, so that shift paths into
# the scan inputs get hold repair along with the functional paths.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# CLOCK GATE BALANCE
# The tree builder hangs each clock gate close to the root, so the flops behind a gate were
# clocked up to 170 ps before the ungated flops of their domain. Each gate moves to the net
# of the ungated tree whose arrival, plus the gate's own subtree, meets the ungated flops'
# mean arrival, taking the nearest such net within a 15 ps window.
# Arrivals are estimated with the routed trunk wires' own figures, not M5's layer values: the
# double-spaced clock nets of 50 to 94 um on M5 and M6 extract at 15.2 to 15.6 ohm/um and 0.09
# to 0.13 fF/um, against M5's 0.172 fF/um, and on M5's values the weak ICGx1 gates came out up
# to 38 ps later than the extracted tree puts them (runs/gate_balance.rst).
set_wire_rc -clock -resistance 0.0155 -capacitance 0.105
estimate_parasitics -placement

proc pin_arrival {inst pin} {
    set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
    if {$sta_pin eq ""} {
        error "cts_post.tcl: no timing pin [$inst getName]/$pin"
    }
    return [get_property $sta_pin arrival_max_rise]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Nets, flops and clock gates that a net reaches through buffers and inverters alone.
proc buffered_tree {net} {
    set nets {}
    set flops {}
    set gates {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend flops $inst
            } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend gates $inst
            }
        }
    }
    return [list $nets $flops $gates]
}

proc net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [pin_arrival [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    return ""
}

foreach mux {u_core_clock_mux.u_mux u_dsp_clock_mux.u_mux} {
    set root [[[$block findInst $mux] findITerm Y] getNet]
    lassign [buffered_tree $root] nets flops gates
    set flop_arrival [mean [lmap flop $flops {pin_arrival $flop CLK}]]
    set candidates {}
    foreach net $nets {
        set arrival [net_arrival $net]
        if {$arrival ne ""} {
            lappend candidates $net $arrival
        }
    }
    foreach gate $gates {
        lassign [buffered_tree [[$gate findITerm GCLK] getNet]] - gated_flops -
        if {[llength $gated_flops] == 0} continue
        set gate_arrival [pin_arrival $gate CLK]
        set depth [expr {[mean [lmap flop $gated_flops {pin_arrival $flop CLK}]] - $gate_arrival}]
        set target [expr {$flop_arrival - $depth}]
        if {abs($gate_arrival - $target) < 10.0} continue
        lassign [$gate getLocation] gate_x gate_y
        set best ""
        foreach {net arrival} $candidates {
            set error [expr {abs($arrival - $target)}]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lassign [[$iterm getInst] getLocation] x y
                }
            }
            set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
            set score [expr {$error <= 15.0 ? $distance : 1e12 + $error}]
            if {$best eq "" || $score < $best_score} {
                set best $net
                set best_score $score
                set best_arrival $arrival
            }
        }
        [$gate findITerm CLK] connect $best
        puts [format "cts_post: %s from %.1f ps to %s at %.1f ps (target %.1f, subtree %.1f ps)" \
            [$gate getName] $gate_arrival [$best getName] $best_arrival $target $depth]
    }
}

# Buffers left without a load.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            puts "cts_post: removed [$inst getName], which drove nothing"
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            set removed 1
        }
    }
}

# LEAF BALANCE
# The tree builder can cluster a few registers far from the rest of their branch and hang their
# leaf on a tap near the others; its own repair of the long wire then adds buffers on the way. On
# rel8, clknet_leaf_69_moment_clk (ten u_moment bank registers at x = 121 um, its tap at 280 um,
# two repair buffers between) came 61.7 ps after its branch's mean at this stage and 62.0 ps at
# sign-off, and set core_clk's skew (scripts/gate_arrivals.tcl, runs/release9.rst). A branch is the
# ungated tree of a clock mux or the subtree of one clock gate. Each leaf whose registers' mean
# arrival lies more than 20 ps from its branch's mean has its own feed, the chain of buffers that
# drives it alone, hung on another net of the same branch. The candidates are the three nets
# whose driver's arrival, plus the chain's present delay, comes nearest the branch's mean (within
# 15 ps the nearest to the chain's head); each is tried in one timing update a round, and the best
# is kept where it brings the leaf at least 5 ps nearer the mean. The chain's buffers stay where
# they are.
set leaf_window 20.0
estimate_parasitics -placement
proc driver_output {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_flops {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]
                && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend flops [$iterm getInst]
        }
    }
    return $flops
}

proc flop_mean {flops} {
    return [mean [lmap flop $flops {pin_arrival $flop CLK}]]
}

# Branches: the root nets of each mux's ungated tree and of each gate's subtree.
set branch_roots {}
foreach mux {u_core_clock_mux.u_mux u_dsp_clock_mux.u_mux} {
    set root [[[$block findInst $mux] findITerm Y] getNet]
    lappend branch_roots $root
    foreach gate [lindex [buffered_tree $root] 2] {
        lappend branch_roots [[$gate findITerm GCLK] getNet]
    }
}
set moves {}
foreach root $branch_roots {
    lassign [buffered_tree $root] nets flops
    if {![llength $flops]} continue
    # Inverters with a load would make some nets of the branch inverted; none is expected.
    foreach net $nets {
        set driver [driver_output $net]
        if {$driver ne "" && [regexp {^INV} [[[$driver getInst] getMaster] getName]]} {
            error "cts_post.tcl: [[$driver getInst] getName] inverts a net of the branch of [$root getName]"
        }
    }
    set target [flop_mean $flops]
    set arrivals [dict create]
    foreach net $nets {
        set driver [driver_output $net]
        if {$driver ne ""} {
            dict set arrivals [$net getName] [pin_arrival [$driver getInst] [[$driver getMTerm] getName]]
        }
    }
    foreach net $nets {
        set leaf_flops [net_flops $net]
        if {![llength $leaf_flops]} continue
        set leaf_mean [flop_mean $leaf_flops]
        if {abs($leaf_mean - $target) <= $leaf_window} continue
        # The chain: up from the leaf's driver while the buffer's input net has no other load.
        set head [[driver_output $net] getInst]
        set chain [list [$net getName]]
        while 1 {
            set feed [[$head findITerm A] getNet]
            set loads 0
            foreach iterm [$feed getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            set driver [driver_output $feed]
            if {$loads != 1 || $driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
            lappend chain [$feed getName]
            set head [$driver getInst]
        }
        if {![dict exists $arrivals [$feed getName]]} {
            puts "cts_post: leaf [$net getName] ([llength $leaf_flops] flops, [format %+.1f [expr {$leaf_mean - $target}]] ps) has no timed feed, left"
            continue
        }
        set delay [expr {$leaf_mean - [dict get $arrivals [$feed getName]]}]
        lassign [$head getLocation] head_x head_y
        set ranked {}
        dict for {name arrival} $arrivals {
            if {$name eq [$feed getName] || $name in $chain} continue
            # Only buffers drive a new feed: a clock gate (ICGx1) or a mux would drive the
            # chain's wire weakly.
            set driver [[driver_output [$block findNet $name]] getInst]
            if {![regexp {^BUF} [[$driver getMaster] getName]]} continue
            set error [expr {abs($arrival + $delay - $target)}]
            lassign [$driver getLocation] x y
            set distance [expr {abs($x - $head_x) + abs($y - $head_y)}]
            lappend ranked [list [expr {$error <= 15.0 ? $distance : 1e12 + $error}] $name]
        }
        set ways [lmap item [lrange [lsort -real -index 0 $ranked] 0 2] {lindex $item 1}]
        lappend moves [list $head [$feed getName] $ways $leaf_flops $target $leaf_mean [$net getName]]
    }
}
set kept 0
if {[llength $moves]} {
    set best [dict create]
    for {set round 0} {$round < 3} {incr round} {
        set tried {}
        foreach move $moves {
            lassign $move head feed ways
            if {$round < [llength $ways]} {
                [$head findITerm A] disconnect
                [$head findITerm A] connect [$block findNet [lindex $ways $round]]
                lappend tried $move
            }
        }
        if {![llength $tried]} break
        estimate_parasitics -placement
        foreach move $tried {
            lassign $move head feed ways leaf_flops target
            set error [expr {abs([flop_mean $leaf_flops] - $target)}]
            if {![dict exists $best [$head getName]] || $error < [lindex [dict get $best [$head getName]] 1]} {
                dict set best [$head getName] [list [lindex $ways $round] $error]
            }
            [$head findITerm A] disconnect
            [$head findITerm A] connect [$block findNet $feed]
        }
    }
    foreach move $moves {
        lassign $move head feed ways leaf_flops target leaf_mean leaf
        set before [expr {abs($leaf_mean - $target)}]
        if {[dict exists $best [$head getName]]} {
            lassign [dict get $best [$head getName]] way error
            if {$error <= $before - 5.0} {
                [$head findITerm A] disconnect
                [$head findITerm A] connect [$block findNet $way]
                incr kept
                puts [format "cts_post: leaf %s (%d flops) %+.1f ps from its branch; feed %s moved from %s to %s, %.1f ps off" \
                    $leaf [llength $leaf_flops] [expr {$leaf_mean - $target}] [$head getName] $feed $way $error]
                continue
            }
        }
        puts [format "cts_post: leaf %s (%d flops) %+.1f ps from its branch; no way nearer by 5 ps, left on %s" \
            $leaf [llength $leaf_flops] [expr {$leaf_mean - $target}] $feed]
    }
    estimate_parasitics -placement
}
puts "cts_post: [llength $moves] leaves more than $leaf_window ps from their branch, $kept moved"

# MACRO CLOCK PINS
# Each macro joins the leaf net whose driver stands nearest its clock pin, among the leaves
# that its old net reaches through buffers alone (no clock gate). A long leaf wire to the
# pin clocked the cell table 80 ps after its neighbours and doubled the hold repair.
if {![info exists ::macro_clock_pins] || [llength $::macro_clock_pins] == 0} {
    error "cts_post.tcl: cts_pre.tcl recorded no macro clock pins"
}

proc ungated_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set drives_flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV)} [$master getName]]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
                set drives_flops 1
            }
        }
        if {$drives_flops} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return {}
}

# Each macro keeps, among nine ways to hang it on the tree, the one whose clock arrival at the
# slow corner comes closest to the mean arrival of the flops on its tree's ungated leaves: the
# six nearest leaves, or a buffer of its own beside the clock pin on the net that feeds one of
# the three nearest leaf drivers. On route2 the nearest leaf clocked u_det_bank0 84 ps after the
# earliest flop of core_clk (limit 80 ps), since the macro pin and its wire load the leaf. The
# ways are tried in rounds, one way for every macro a round, with one timing update a round.
proc leaf_flops {leaves} {
    set flops {}
    foreach leaf $leaves {
        foreach iterm [$leaf getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend flops $inst
            }
        }
    }
    return $flops
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Hangs the macro's clock pin on a way: {leaf NET} or {own NET}, where NET feeds a leaf driver.
# Returns the buffer that an own way adds.
proc hang_macro {name way} {
    set block [ord::get_db_block]
    set clock_pin [[$block findInst $name] findITerm clk]
    if {[$clock_pin getNet] ne "NULL"} {
        $clock_pin disconnect
    }
    lassign $way kind net
    if {$kind eq "leaf"} {
        $clock_pin connect $net
        return ""
    }
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    # Two microns from the pin towards the leaf driver whose feed this is, out of the macro.
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$driver eq "" || $distance < $driver_distance} {
                set driver [$iterm getInst]
                set driver_distance $distance
                set driver_x $x
                set driver_y $y
            }
        }
    }
    set step [ord::microns_to_dbu 2.0]
    if {abs($driver_x - $pin_x) >= abs($driver_y - $pin_y)} {
        set x [expr {$pin_x + ($driver_x > $pin_x ? $step : -$step)}]
        set y $pin_y
    } else {
        set x $pin_x
        set y [expr {$pin_y + ($driver_y > $pin_y ? $step : -$step)}]
    }
    set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
    set buffer [odb::dbInst_create $block $master "macro_clock_buffer_[string map {. _} $name]"]
    set out [odb::dbNet_create $block "macro_clock_[string map {. _} $name]"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $clock_pin connect $out
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    foreach iterm [$buffer getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER"} { $iterm connect [$block findNet VDD] }
        if {[[$iterm getMTerm] getSigType] eq "GROUND"} { $iterm connect [$block findNet VSS] }
    }
    return $buffer
}

proc unhang_macro {name buffer} {
    set block [ord::get_db_block]
    set clock_pin [[$block findInst $name] findITerm clk]
    if {[$clock_pin getNet] ne "NULL"} {
        $clock_pin disconnect
    }
    if {$buffer ne ""} {
        set out [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
    }
}

set macro_ways [dict create]
set macro_targets [dict create]
foreach {name old_net} $::macro_clock_pins {
    set clock_pin [[$block findInst $name] findITerm clk]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set ranked {}
    set leaves [ungated_leaves [$block findNet $old_net]]
    foreach leaf $leaves {
        set location [driver_location $leaf]
        if {$location eq ""} continue
        lassign $location x y
        lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf]
    }
    if {[llength $ranked] == 0} {
        error "cts_post.tcl: no ungated leaf of $old_net for $name"
    }
    set ranked [lsort -integer -index 0 $ranked]
    set ways {}
    foreach item [lrange $ranked 0 5] {
        lappend ways [list leaf [lindex $item 1]]
    }
    foreach item [lrange $ranked 0 2] {
        set driver [driver_inst [lindex $item 1]]
        set feed [[$driver findITerm A] getNet]
        if {$feed ne "NULL"} {
            lappend ways [list own $feed]
        }
    }
    dict set macro_ways $name $ways
    dict set macro_targets $name [mean [lmap flop [leaf_flops $leaves] {pin_arrival $flop CLK}]]
}

set best [dict create]
for {set round 0} {$round < 9} {incr round} {
    set added [dict create]
    dict for {name ways} $macro_ways {
        if {$round < [llength $ways]} {
            dict set added $name [hang_macro $name [lindex $ways $round]]
        }
    }
    if {[dict size $added] == 0} break
    estimate_parasitics -placement
    dict for {name buffer} $added {
        set arrival [pin_arrival [$block findInst $name] clk]
        set error [expr {abs($arrival - [dict get $macro_targets $name])}]
        if {![dict exists $best $name] || $error < [lindex [dict get $best $name] 1]} {
            dict set best $name [list $round $error $arrival]
        }
        unhang_macro $name $buffer
    }
}
dict for {name choice} $best {
    lassign $choice round error arrival
    set way [lindex [dict get $macro_ways $name] $round]
    hang_macro $name $way
    puts [format "cts_post: %s clk by way %d (%s on %s), %.1f ps against a flop mean of %.1f ps" \
        $name $round [lindex $way 0] [[lindex $way 1] getName] $arrival [dict get $macro_targets $name]]
}
foreach {name old_net} $::macro_clock_pins {
    if {[[[$block findInst $name] findITerm clk] getNet] eq "NULL"} {
        error "cts_post.tcl: $name was left without a clock"
    }
}

# TIMING REPAIR
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

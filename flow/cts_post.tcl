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

foreach {name old_net} $::macro_clock_pins {
    set clock_pin [[$block findInst $name] findITerm clk]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf [ungated_leaves [$block findNet $old_net]] {
        set location [driver_location $leaf]
        if {$location eq ""} continue
        lassign $location x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts_post.tcl: no ungated leaf of $old_net for $name"
    }
    $clock_pin connect $best
    puts [format "cts_post: %s clk on %s, driver %.1f um away (was %s)" $name [$best getName] \
        [ord::dbu_to_microns $best_distance] $old_net]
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

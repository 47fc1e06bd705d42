# Usage: GATES_DB=6_final.odb GATES_SPEF=SS.spef FLOW_VARS=vars.tcl \
#            openroad -no_init -threads 2 -exit scripts/gate_arrivals.tcl
# Run from the project folder (the SDC sources constraints/). Instead of GATES_SPEF, GATES_RC
# times a database before routing on estimated parasitics, to compare them with sign-off's:
#   kit     placement estimate with the kit's clock wire RC (as the tree stage balances)
#   trunk   placement estimate with the clock wire RC of M5 and M6 (set_wire_rc -clock -layers)
#   route   the global router's estimate (a database with guides, such as 5_1_grt.odb)

set needed {GATES_DB FLOW_VARS}
if {![info exists ::env(GATES_RC)]} {
    lappend needed GATES_SPEF
} elseif {$::env(GATES_RC) ni {kit trunk route}} {
    error "gate_arrivals: GATES_RC is $::env(GATES_RC), not kit, trunk or route"
}
foreach name $needed {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "gate_arrivals: $name is not set or not readable"
    }
}
source $::env(FLOW_VARS)

# SLOW CORNER SESSION
foreach file [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $file
}
read_db $::env(GATES_DB)
set block [ord::get_db_block]
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {![info exists ::env(GATES_RC)]} {
    read_spef $::env(GATES_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    switch -- $::env(GATES_RC) {
        kit {
            estimate_parasitics -placement
        }
        trunk {
            set_wire_rc -clock -layers {M5 M6}
            estimate_parasitics -placement
        }
        route {
            if {![grt::have_routes]} {
                error "gate_arrivals: $::env(GATES_DB) holds no global route"
            }
            estimate_parasitics -global_routing
        }
    }
    puts "gate_arrivals: parasitics estimated ($::env(GATES_RC))"
}

# CLOCK SINKS
# Registers and clock gates reached from a net through buffers and inverters.
proc clock_sinks {net} {
    set registers {}
    set gates {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            } elseif {[regexp {^ICG} $master] && $pin eq "CLK"} {
                lappend gates $inst
            } elseif {[regexp {^(DFF|SDF)} $master] && $pin eq "CLK"} {
                lappend registers "[$inst getName]/$pin"
            }
        }
    }
    return [list $registers $gates]
}

# Mean, earliest and latest rising arrival over the pins, with the earliest and latest pin.
proc arrivals {pins} {
    set sum 0.0
    set early {}
    set late {}
    foreach pin $pins {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "gate_arrivals: no clock arrival at $pin"
        }
        set sum [expr {$sum + $arrival}]
        if {$early eq "" || $arrival < [lindex $early 0]} {
            set early [list $arrival $pin]
        }
        if {$late eq "" || $arrival > [lindex $late 0]} {
            set late [list $arrival $pin]
        }
    }
    return [list [expr {$sum / [llength $pins]}] {*}$early {*}$late]
}

# Leaf nets (nets that drive registers) among the given registers' clock nets, each with its
# registers' mean arrival, for those whose mean lies more than 20 ps from the group's mean.
proc outlying_leaves {pins mean} {
    set leaves [dict create]
    foreach pin $pins {
        set net [[[ord::get_db_block] findITerm $pin] getNet]
        dict lappend leaves [$net getName] $pin
    }
    dict for {name leaf_pins} $leaves {
        set leaf_mean [lindex [arrivals $leaf_pins] 0]
        if {abs($leaf_mean - $mean) > 20.0} {
            puts [format "gate_arrivals:     leaf %s, %d registers, mean %6.1f ps, %+6.1f ps from its group" \
                $name [llength $leaf_pins] $leaf_mean [expr {$leaf_mean - $mean}]]
        }
    }
}

# ARRIVALS BY GATE
# For each group: register count, mean, earliest and latest arrival, the mean's distance from the
# ungated flops' mean, and the latest pin.
foreach mux {u_core_clock_mux.u_mux u_dsp_clock_mux.u_mux} {
    lassign [clock_sinks [[[$block findInst $mux] findITerm Y] getNet]] free gates
    if {![llength $free] || ![llength $gates]} {
        error "gate_arrivals: $mux reaches [llength $free] ungated flops and [llength $gates] clock gates"
    }
    lassign [arrivals $free] target early early_pin late late_pin
    puts [format "gate_arrivals: %-40s %5d registers, mean %6.1f ps, %6.1f to %6.1f ps, latest %s" \
        "$mux ungated" [llength $free] $target $early $late $late_pin]
    outlying_leaves $free $target
    foreach gate $gates {
        set sinks [lindex [clock_sinks [[$gate findITerm GCLK] getNet]] 0]
        if {![llength $sinks]} continue
        lassign [arrivals $sinks] mean early early_pin late late_pin
        puts [format "gate_arrivals: %-40s %5d registers, mean %6.1f ps, %6.1f to %6.1f ps, %+6.1f ps from ungated, latest %s" \
            [$gate getName] [llength $sinks] $mean $early $late [expr {$mean - $target}] $late_pin]
        outlying_leaves $sinks $mean
    }
}

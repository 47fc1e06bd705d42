# Usage: GATES_DB=6_final.odb GATES_SPEF=SS.spef FLOW_VARS=vars.tcl \
#            openroad -no_init -threads 2 -exit scripts/gate_arrivals.tcl

foreach name {GATES_DB GATES_SPEF FLOW_VARS} {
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
read_spef $::env(GATES_SPEF)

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

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "gate_arrivals: no clock arrival at $pin"
        }
        set sum [expr {$sum + $arrival}]
    }
    return [expr {$sum / [llength $pins]}]
}

# ARRIVALS BY GATE
foreach mux {u_core_clock_mux.u_mux u_dsp_clock_mux.u_mux} {
    lassign [clock_sinks [[[$block findInst $mux] findITerm Y] getNet]] free gates
    if {![llength $free] || ![llength $gates]} {
        error "gate_arrivals: $mux reaches [llength $free] ungated flops and [llength $gates] clock gates"
    }
    set target [mean_arrival $free]
    puts [format "gate_arrivals: %-40s %5d registers, mean %6.1f ps" "$mux ungated" [llength $free] $target]
    foreach gate $gates {
        set sinks [lindex [clock_sinks [[$gate findITerm GCLK] getNet]] 0]
        if {![llength $sinks]} continue
        set mean [mean_arrival $sinks]
        puts [format "gate_arrivals: %-40s %5d registers, mean %6.1f ps, %+6.1f ps from ungated" \
            [$gate getName] [llength $sinks] $mean [expr {$mean - $target}]]
    }
}

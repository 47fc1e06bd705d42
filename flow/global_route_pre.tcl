# LAYER ADJUSTMENTS
# With the platform's flat 0.25, global route put 80% of the signal wire on M2 and M3, and the
# first detailed-route pass of the first routed run ended with 18,360 markers, mostly end-of-line
# and spacing on M2. Less of M2 and M3 is offered, so that more wire rises to M4 to M7.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.2

# SCAN CLOCK NETS
# The flow's SDC holds scan_clk at 0 (functional mode), so the nets from the scan_clk port
# through its port buffer and the shift-mode balance chain to the two clock muxes are signal
# nets to the router, and rel2_eco2 had 3 trunk wires below M5 on them. They belong to the
# clock trees of shift mode: each net reached from the port through buffers is classed as a
# clock net here, before global routing, so that the router gives it the clock layer range
# and global_route_post.tcl routes it again with the trunk nets.
proc mark_scan_clock_nets {block} {
    set bterm [$block findBTerm scan_clk]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "global_route_pre.tcl: the scan_clk port is missing or unconnected"
    }
    set pending [list [$bterm getNet]]
    set marked {}
    set muxes 0
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[lsearch -exact $marked [$net getName]] >= 0} {
            continue
        }
        lappend marked [$net getName]
        $net setSigType CLOCK
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^BUF} $master]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            } elseif {[string match *clock_mux.u_mux [$inst getName]]} {
                incr muxes
            } else {
                error "global_route_pre.tcl: scan_clk net [$net getName] reaches [$inst getName] ($master), not a buffer or a clock mux"
            }
        }
    }
    if {$muxes != 2} {
        error "global_route_pre.tcl: the scan_clk nets reach $muxes clock mux inputs, not 2"
    }
    puts "global_route_pre: [llength $marked] scan_clk nets classed as clock nets: [join $marked {, }]"
}
mark_scan_clock_nets [ord::get_db_block]

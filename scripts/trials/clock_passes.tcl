# Trial, not part of the flow: one pass of the clock pre-route (flow/clock_route.tcl) in a session
# of its own. The router keeps its own copy of the design between detailed_route calls in one
# session and takes only netlist changes into it, so routing blockages and the layer range of
# one pass stay in the next (make release at 0cc583d: the leaf pass after three trunk passes in
# one session began with 94,640 markers, shorts with the trunk pass's blockages and wires on M5
# and M6). Each pass therefore reads TRIAL_IN and writes TRIAL_OUT:
#   TRIAL_PASS=trunk   every trunk net, under M2-M4 blockages with pin windows
#   TRIAL_PASS=repair  trunk nets with a wire below M5 beyond 1 um of their pins, routed again
#   TRIAL_PASS=leaf    every leaf net, with the routing layers at M2-M4 for the session
#   TRIAL_PASS=trunklayers trunk nets off their layers, routed again with the layers at M5-M7
#   TRIAL_PASS=trunklocal  trunk nets off their layers on a routed block, under local blockages
#   TRIAL_PASS=leafrepair  leaf nets with a wire above M4, routed again as in the leaf pass
#   TRIAL_PASS=signal  the signal nets, with the clock nets' guides set aside (except nets left in
#                      markers of the clock passes, whose reports are TRIAL_REPORTS/*_clock.rpt),
#                      with the flow's detailed_route arguments; the guides are given back after
#   TRIAL_IN=in.odb TRIAL_OUT=out.odb TRIAL_PASS=... TRIAL_REPORTS=dir \
#       openroad -no_init -threads 12 -exit scripts/trials/clock_passes.tcl
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow clock_route.tcl]
foreach name {TRIAL_IN TRIAL_OUT TRIAL_PASS TRIAL_REPORTS} {
    if {![info exists ::env($name)]} {
        error "clock_passes: $name is not set"
    }
}
read_db $::env(TRIAL_IN)
set trunks {}
set leaves {}
foreach net [clock_preroute::clock_nets] {
    if {[clock_preroute::is_leaf $net]} {
        lappend leaves $net
    } else {
        lappend trunks $net
    }
}
set args [list -verbose 1 -droute_end_iter [expr {[info exists ::env(TRIAL_END_ITER)] ? $::env(TRIAL_END_ITER) : $clock_preroute::end_iteration}]]
set report $::env(TRIAL_REPORTS)/$::env(TRIAL_PASS)_clock.rpt
set start [clock seconds]
switch -- $::env(TRIAL_PASS) {
    trunk {
        clock_preroute::pass trunk $trunks $report {*}$args
    }
    repair {
        set misses [clock_preroute::layer_misses $trunks]
        puts "clock_passes: [llength $misses] trunk nets off their layers: [lmap net $misses {$net getName}]"
        if {[llength $misses]} {
            foreach net $misses {
                odb::dbWire_destroy [$net getWire]
            }
            clock_preroute::pass trunk $misses $report {*}$args
            set misses [clock_preroute::layer_misses $trunks]
            puts "clock_passes: [llength $misses] trunk nets off their layers after the repair pass"
        }
    }
    leaf {
        set layers [clock_preroute::routing_layers]
        set_routing_layers -signal $clock_preroute::leaf_layers -clock $clock_preroute::leaf_layers
        clock_preroute::pass leaf $leaves $report {*}$args
        set_routing_layers {*}$layers
        set misses [clock_preroute::layer_misses $leaves]
        puts "clock_passes: [llength $misses] leaf nets off their layers"
    }
    trunklayers {
        # Trunk nets off their layers routed again with the session's routing layers at M5-M7:
        # no blockages; the router reaches the pins below M5 through its pin access.
        set misses [clock_preroute::layer_misses $trunks]
        puts "clock_passes: [llength $misses] trunk nets off their layers: [lmap net $misses {$net getName}]"
        if {[llength $misses]} {
            foreach net $misses {
                odb::dbWire_destroy [$net getWire]
            }
            set layers [clock_preroute::routing_layers]
            set_routing_layers -signal $clock_preroute::trunk_layers -clock $clock_preroute::trunk_layers
            clock_preroute::pass trunklayers $misses $report {*}$args
            set_routing_layers {*}$layers
            set misses [clock_preroute::layer_misses $trunks]
            puts "clock_passes: [llength $misses] trunk nets off their layers after the pass: [lmap net $misses {$net getName}]"
        }
    }
    trunklocal {
        # Trunk nets off their layers on a routed block, routed again under M2-M4 blockages
        # round the wires that were off their layers, with windows round their pins and round
        # the other nets' wires.
        set misses [clock_preroute::layer_misses $trunks]
        puts "clock_passes: [llength $misses] trunk nets off their layers: [lmap net $misses {$net getName}]"
        if {[llength $misses]} {
            set block [ord::get_db_block]
            set die_box [$block getDieArea]
            set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
            set margin [$block micronsToDbu $clock_preroute::local_margin]
            set clock_preroute::regions {}
            foreach net $misses {
                foreach box [clock_preroute::off_boxes $net] {
                    lappend clock_preroute::regions [clock_preroute::grow $box $margin $die]
                }
            }
            foreach net $misses {
                odb::dbWire_destroy [$net getWire]
            }
            clock_preroute::pass trunklocal $misses $report {*}$args
            set misses [clock_preroute::layer_misses $trunks]
            puts "clock_passes: [llength $misses] trunk nets off their layers after the pass: [lmap net $misses {$net getName}]"
        }
    }
    leafrepair {
        set misses [clock_preroute::layer_misses $leaves]
        puts "clock_passes: [llength $misses] leaf nets off their layers: [lmap net $misses {$net getName}]"
        if {[llength $misses]} {
            foreach net $misses {
                odb::dbWire_destroy [$net getWire]
            }
            set layers [clock_preroute::routing_layers]
            set_routing_layers -signal $clock_preroute::leaf_layers -clock $clock_preroute::leaf_layers
            clock_preroute::pass leaf $misses $report {*}$args
            set_routing_layers {*}$layers
            set misses [clock_preroute::layer_misses $leaves]
            puts "clock_passes: [llength $misses] leaf nets off their layers after the repair pass"
        }
    }
    signal {
        set ::clock_preroute::marked {}
        foreach file [glob -nocomplain $::env(TRIAL_REPORTS)/*_clock.rpt] {
            set ::clock_preroute::marked [dict merge $::clock_preroute::marked [clock_preroute::marker_nets $file]]
        }
        clock_preroute_keep
        detailed_route -output_drc $::env(TRIAL_REPORTS)/signal_drc.rpt -droute_end_iter 64 -verbose 1
        clock_preroute_restore
        set misses [clock_preroute::layer_misses [clock_preroute::clock_nets]]
        puts "clock_passes: [llength $misses] clock nets off their layers after the signal pass"
    }
    default {
        error "clock_passes: TRIAL_PASS is $::env(TRIAL_PASS)"
    }
}
puts "clock_passes: $::env(TRIAL_PASS) pass [expr {[clock seconds] - $start}] s"
write_db $::env(TRIAL_OUT)

# Timing ECO on the routed database of ECO_SOURCE (a flow variant, its 6_final.odb), timed with
# the sign-off parasitics of each corner. Writes 6_1_fill.odb and .sdc of this variant, for
# do-6_report and do-gds.
#
# Rounds, one mode each (ECO_MODES, in order): the mode's SDC is read into a cleared timer with
# the sign-off parasitics of both corners, then
#   shift: repair_design, repair_timing -hold (scan_en held as the shift SDC holds it);
#   func:  repair_design, repair_timing -hold with scan_en free, repair_timing -setup.
# The shift round goes first, since its 10 ns period gives the hold repair no setup bound, and
# the func round then repairs setup at 800 MHz.
#
# Parasitics: every signal net whose connections differ from the source database (new nets, and
# nets split or joined by a buffer) gets a placement estimate in place of the SPEF's, in every
# round and in the resizer's own updates. The SPEF gives such a net either no wires (a new net) or the
# wires of the old whole net under its name, which put write-data nets split across the four
# detection banks 23 to 28 ps off sign-off's hold slack.
#
# Placement: only new and resized cells move. Every other cell is LOCKED around
# detailed_placement and gets its status back after it.
#
# Routing: global routing is incremental, so every net keeps its guides and the changed nets get
# new ones. ECO_ROUTE_SCOPE says whose wires are destroyed before detailed routing: all (the
# default) or changed, the nets of new, resized or moved cells and of the cells that abut them
# in their row. With changed, the router stopped twice in its third pass on a pin of an
# untouched cell (DRT-1231), whose kept wire met the pin where its new pin access has no point.
# Where the router stops so, the wires of that pin's net are destroyed too and the router runs
# again, up to ECO_ROUTE_TRIES times.
source $::env(SCRIPTS_DIR)/load.tcl
foreach name {ECO_SOURCE ECO_MODES ECO_SPEF_SLOW ECO_SPEF_FAST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco.tcl: $name is not set"
    }
}
foreach corner {SLOW FAST} {
    if {![file readable $::env(ECO_SPEF_$corner)]} {
        error "eco.tcl: $::env(ECO_SPEF_$corner) is not readable"
    }
}
foreach mode $::env(ECO_MODES) {
    if {$mode ni {shift func}} {
        error "eco.tcl: ECO_MODES holds '$mode', not shift or func"
    }
}
set route_tries [expr {[info exists ::env(ECO_ROUTE_TRIES)] ? $::env(ECO_ROUTE_TRIES) : 3}]
set route_scope [expr {[info exists ::env(ECO_ROUTE_SCOPE)] ? $::env(ECO_ROUTE_SCOPE) : "all"}]
if {$route_scope ni {all changed}} {
    error "eco.tcl: ECO_ROUTE_SCOPE is $route_scope, not all or changed"
}
set steps [expr {[info exists ::env(ECO_STEPS)] ? $::env(ECO_STEPS) : "design hold setup"}]
foreach step $steps {
    if {$step ni {design hold setup}} {
        error "eco.tcl: ECO_STEPS holds '$step', not design, hold or setup"
    }
}
load_design ../$::env(ECO_SOURCE)/6_final.odb ../$::env(ECO_SOURCE)/6_final.sdc
set block [ord::get_db_block]
# The flow's stage scripts bar these cells; without the list repair_design took an HB1xp67 as a
# repeater on a 48 um net (route3x and route3y, 216 ps slew at SS).
set_dont_use $::env(DONT_USE_CELLS)

# CONSTRAINTS
# As after the clock tree: propagated clocks. The sign-off SDC helpers refuse a second input
# delay with a reference pin on a port; the timer is cleared between modes, so their record of
# such delays is cleared with it.
set ::clock_tree_built 1
set ::moved_nets {}
proc load_mode {mode} {
    sta::clear_sta
    if {[info exists ::clock_arrival::referenced]} {
        set ::clock_arrival::referenced {}
    }

    # Parasitics go in before the SDC, since its input delays count from a reference register
    # picked at the mean clock arrival when the SDC is read.
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
    est::set_parasitics_src placement
    set nets {}
    set clock_nets 0
    foreach name [changed_nets] {
        # Clock nets keep the SPEF's wires. A balance buffer stands 2 um from its gate, so the
        # split net's old wire is right but for that stub, while the kit's clock RC (51 ohm/um)
        # puts routed trunks tens of ps late.
        if {[[[ord::get_db_block] findNet $name] getSigType] eq "CLOCK"} {
            incr clock_nets
            continue
        }
        set net [sta::find_net $name]
        if {$net eq "NULL" || $net eq ""} {
            error "eco.tcl: changed net $name not found by the timer"
        }
        est::estimate_parasitic_net $net
        lappend nets $name
    }

    switch -- $mode {
        shift {
            read_sdc $::env(SHIFT_SDC_FILE)
        }
        func {
            read_sdc $::env(FUNC_SDC_FILE)
            # scan_en free, so that shift paths (Q to SI) get hold repair in this mode too.
            unset_case_analysis [get_ports scan_en]
        }
    }
    set_propagated_clock [all_clocks]
    sta::delays_invalid
    foreach name $::moved_nets {
        est::estimate_parasitic_net [sta::find_net $name]
    }
    puts "eco: $mode mode, [llength $nets] changed nets on estimated parasitics, $clock_nets changed clock nets on the SPEF's, [llength $::moved_nets] nets of moved leaf buffers on estimates"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}

# SNAPSHOT
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set ::net_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set ::net_before [$net getName] [net_pins $net]
    }
}
proc changed_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $::net_before $name] || [dict get $::net_before $name] ne [net_pins $net]} {
            lappend names $name
        }
    }
    return $names
}
global_route -start_incremental

# CLOCK GATE SIZES
# The tree step keeps every clock gate at the synthesised ICGx1, the weakest driver in the tree,
# and repair_design leaves clock nets alone. u_neighbor_gate.u_icg drives its subtree's root
# buffer over about 90 um of trunk wire, which an ICGx1 brings to 130 ps and more of slew at SS
# against the SDC's 75 ps on clock paths. Each pair in ECO_GATE_SIZES (instance, master) gives a
# gate a stronger ICG of the same pins, ahead of the gate balance, so that the balance and the
# hold repair see the new gate delay. The wider cell is legalised with the other changed cells;
# its nets are routed again with the rest.
if {[info exists ::env(ECO_GATE_SIZES)] && $::env(ECO_GATE_SIZES) ne ""} {
    if {[llength $::env(ECO_GATE_SIZES)] % 2} {
        error "eco.tcl: ECO_GATE_SIZES holds '$::env(ECO_GATE_SIZES)', not pairs of instance and master"
    }
    foreach {name master_name} $::env(ECO_GATE_SIZES) {
        set gate [$block findInst $name]
        if {$gate eq "NULL" || ![regexp {^ICG} [[$gate getMaster] getName]]} {
            error "eco.tcl: ECO_GATE_SIZES names $name, which is not a clock gate of this database"
        }
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL" || ![regexp {^ICG} $master_name]} {
            error "eco.tcl: ECO_GATE_SIZES names $master_name, which is not a clock gate master"
        }
        set old [[$gate getMaster] getName]
        set old_pins [lsort [lmap mterm [[$gate getMaster] getMTerms] {$mterm getName}]]
        set new_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
        if {$old_pins ne $new_pins} {
            error "eco.tcl: $master_name has pins $new_pins, $old has $old_pins"
        }
        replace_cell $name $master_name
        if {[[$gate getMaster] getName] ne $master_name} {
            error "eco.tcl: $name is still [[$gate getMaster] getName] after replace_cell"
        }
        puts "eco: clock gate $name from $old to $master_name"
    }
}

# GATE BALANCE
# The tree step places each clock gate by placement-estimated arrivals. On route3's sign-off
# parasitics the u_neighbor_gate subtree (3,322 flops) came 55 ps before the ungated flops of
# core_clk, and u_emit_gate 35 ps, which broke the 80 ps skew target. With ECO_BALANCE_GATES=1
# each gate may get BUFx2 (RVT) stages on its clock input. The stages are chosen for the spread
# of the domain's register arrivals (func mode, slow corner, sign-off parasitics), the figure
# that the skew target bounds, not for the branches' means: on rel8 the balance by means gave
# u_moment_gate a stage for its mean 18.3 ps early, and moved its latest leaf, 62 ps after that
# mean, to the domain's latest arrival (skew 102.2 ps at SS, runs/release9.rst). For each lower
# bound of the arrival window, each gate takes the fewest stages that bring its earliest register
# to the bound, and the bound with the narrowest window wins; within 2 ps of it, the fewest
# stages. The ungated flops take no stage, and no gate more than three. A stage is counted at
# 33 ps: the mean shift of the eight branches that rel8_eco's balance moved by one stage was
# 31.0 to 36.4 ps, mean 33.2 ps (signoff-rel8 against signoff-rel8_eco parasitics, with
# scripts/gate_arrivals.tcl). Arrivals are not measured again after an insertion, since the
# split net loses its parasitics.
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

# Mean, earliest and latest rising arrival over the pins.
proc arrival_range {pins} {
    set sum 0.0
    set early ""
    set late ""
    foreach pin $pins {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "eco.tcl: no clock arrival at $pin"
        }
        set sum [expr {$sum + $arrival}]
        if {$early eq "" || $arrival < $early} {
            set early $arrival
        }
        if {$late eq "" || $arrival > $late} {
            set late $arrival
        }
    }
    return [list [expr {$sum / [llength $pins]}] $early $late]
}

# Stages for each group {name early late} against the ungated flops' window, as above. Returns
# the window and a stage count for each group, in order.
proc balance_stages {free_early free_late groups stage_delay} {
    set bounds [list $free_early]
    foreach group $groups {
        lassign $group name early late
        for {set stages 0} {$stages <= 3} {incr stages} {
            lappend bounds [expr {$early + $stages * $stage_delay}]
        }
    }
    set options {}
    foreach bound $bounds {
        if {$bound > $free_early} continue
        set low $free_early
        set high $free_late
        set counts {}
        foreach group $groups {
            lassign $group name early late
            set stages [expr {max(0, int(ceil(($bound - $early) / $stage_delay - 1e-9)))}]
            if {$stages > 3} {
                set counts ""
                break
            }
            lappend counts $stages
            set low [expr {min($low, $early + $stages * $stage_delay)}]
            set high [expr {max($high, $late + $stages * $stage_delay)}]
        }
        if {$counts eq ""} continue
        lappend options [list [expr {$high - $low}] [tcl::mathop::+ 0 {*}$counts] $counts]
    }
    set narrowest [lindex [lsort -real -index 0 $options] 0 0]
    set chosen ""
    foreach option $options {
        lassign $option window total
        if {$window <= $narrowest + 2.0 && ($chosen eq "" || $total < [lindex $chosen 1])} {
            set chosen $option
        }
    }
    return [list [lindex $chosen 0] [lindex $chosen 2]]
}

set balance_buffers {}
if {[info exists ::env(ECO_BALANCE_GATES)] && $::env(ECO_BALANCE_GATES)} {
    load_mode func
    set chain_cell BUFx2_ASAP7_75t_R
    set stage_delay 33.0
    set plan {}
    foreach mux {u_core_clock_mux.u_mux u_dsp_clock_mux.u_mux} {
        lassign [clock_sinks [[[$block findInst $mux] findITerm Y] getNet]] free gates
        if {![llength $free] || ![llength $gates]} {
            error "eco.tcl: $mux reaches [llength $free] ungated flops and [llength $gates] clock gates"
        }
        lassign [arrival_range $free] mean free_early free_late
        puts [format "eco: %s ungated flops %d, mean %.1f ps, %.1f to %.1f ps" $mux [llength $free] $mean $free_early $free_late]
        set groups {}
        set lows $free_early
        set highs $free_late
        foreach gate $gates {
            set sinks [lindex [clock_sinks [[$gate findITerm GCLK] getNet]] 0]
            if {![llength $sinks]} continue
            lassign [arrival_range $sinks] mean early late
            lappend groups [list $gate $early $late $mean [llength $sinks]]
            set lows [expr {min($lows, $early)}]
            set highs [expr {max($highs, $late)}]
        }
        lassign [balance_stages $free_early $free_late $groups $stage_delay] window counts
        puts [format "eco: %s window %.1f ps before the balance, %.1f ps expected after it" $mux [expr {$highs - $lows}] $window]
        foreach group $groups stages $counts {
            lassign $group gate early late mean count
            puts [format "eco: %s %d registers, mean %.1f ps, %.1f to %.1f ps, %d stages" [$gate getName] $count $mean $early $late $stages]
            if {$stages} {
                lappend plan $gate $stages
            }
        }
    }
    foreach {gate stages} $plan {
        lassign [$gate getLocation] gate_x gate_y
        for {set stage 0} {$stage < $stages} {incr stage} {
            set name gate_balance_${stage}_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
            insert_buffer -buffer_cell $chain_cell -load_pins [get_pins "[$gate getName]/CLK"] \
                -buffer_name $name -net_name ${name}_out \
                -location [list [expr {[ord::dbu_to_microns $gate_x] - 2.0}] [ord::dbu_to_microns $gate_y]]
            set buffer ""
            foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set buffer [$iterm getInst]
                }
            }
            if {$buffer eq "" || [[$buffer getMaster] getName] ne $chain_cell} {
                error "eco.tcl: no $chain_cell drives [$gate getName]/CLK after insert_buffer"
            }
            $buffer setDoNotTouch 1
            # The link to the gate is a clock net, routed under the trunk layer range (rel2_eco2
            # had 2 links routed as signal nets below M5).
            [[$buffer findITerm Y] getNet] setSigType CLOCK
            lappend balance_buffers $buffer
        }
    }
    puts "eco: [llength $balance_buffers] gate balance buffers"
}

# LEAF PLACEMENT
# The tree step leaves a leaf buffer at its tree tap, which can lie far from most of its flops:
# on signoff-rel8 clkbuf_2_2__f_dsp_domain_clk_regs stood 42 um west of 15 of its 17 flops, and
# the 73 um of M2 and M3 leaf wire between them gave those flops 98.9 ps of clock slew at TT
# (limit 60). Each buffer in ECO_LEAF_MOVES moves to the mean location of its flops, before the
# hold repair, so that the repair sees the new clock arrivals. Its input and output nets are timed
# on placement estimates with the routed trunks' RC (as flow/cts_post.tcl) until they are routed.
if {[info exists ::env(ECO_LEAF_MOVES)] && $::env(ECO_LEAF_MOVES) ne ""} {
    set_wire_rc -clock -resistance 0.0155 -capacitance 0.105
    # est::estimate_parasitic_net stops with a segmentation fault until the estimator has run once
    # in the session; load_mode reads the SPEF over this estimate.
    estimate_parasitics -placement
    foreach name $::env(ECO_LEAF_MOVES) {
        set buffer [$block findInst $name]
        if {$buffer eq "NULL" || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
            error "eco.tcl: ECO_LEAF_MOVES names $name, which is not a buffer of this database"
        }
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        if {$input eq "NULL" || $output eq "NULL" || [$output getSigType] ne "CLOCK"} {
            error "eco.tcl: $name does not drive a clock net"
        }
        set sum_x 0.0
        set sum_y 0.0
        set flops 0
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            if {![regexp {^(DFF|SDF)} [[$sink getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
                error "eco.tcl: $name drives [$sink getName]/[[$iterm getMTerm] getName], not only flop clock pins"
            }
            set box [$sink getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr flops
        }
        if {!$flops} {
            error "eco.tcl: $name drives no flop"
        }
        set box [$buffer getBBox]
        lassign [$buffer getLocation] old_x old_y
        set x [expr {round($sum_x / $flops - [$box getDX] / 2.0)}]
        set y [expr {round($sum_y / $flops - [$box getDY] / 2.0)}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend ::moved_nets [$input getName] [$output getName]
        puts [format "eco: leaf buffer %s (%d flops) moved from %.2f %.2f to %.2f %.2f um" $name $flops \
            [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
}

# REPAIR
# ECO_HOLD_MARGIN (ps, as HOLD_SLACK_MARGIN) widens the flow's hold margin, since the full
# re-route moves hold slack: the ECO of c9cf047's release run (release_eco) held every endpoint at
# 10 ps on the old wires and left five endpoints 0.5 to 2.2 ps short on its new ones. make release
# sets it (RELEASE_HOLD_MARGIN).
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne "" ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
puts "eco: hold margin $hold_margin"
# ECO_SLEW_MARGIN (percent of the slew limit) lets repair_design mend nets just under the limit,
# since routing every net again moves their slew by a few ps (signoff-rel8_eco: 151.8 ps at SS on
# a net that signoff-rel8 passed).
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] && $::env(ECO_SLEW_MARGIN) ne "" ? $::env(ECO_SLEW_MARGIN) : 0}]
foreach mode $::env(ECO_MODES) {
    load_mode $mode
    if {"design" in $steps} {
        repair_design -slew_margin $slew_margin
    }
    if {"hold" in $steps} {
        repair_timing -hold -hold_margin $hold_margin
    }
    if {"setup" in $steps && $mode eq "func"} {
        repair_timing -setup -setup_margin 0
    }
}

# PLACEMENT
proc changed_cells {block before} {
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {![dict exists $before $name] || [dict get $before $name] ne $now} {
            lappend changed $inst
        }
    }
    return $changed
}
set changed [changed_cells $block $before]
set status [dict create]
foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
}
foreach inst $changed {
    dict unset status [$inst getName]
}
dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement
dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose
set changed [changed_cells $block $before]
set removed [llength [lmap name [dict keys $before] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]]
puts "eco: [llength $changed] new, resized or moved cells, $removed cells removed"

# SESSION HOLD VIEW
# Hold slack of every endpoint under 60 ps as this session sees it after placement, one list a
# mode and corner, for make hold-gap to set against sign-off's view of the routed result.
foreach mode {func shift} {
    load_mode $mode
    foreach corner {slow fast} {
        set out [open $::env(REPORTS_DIR)/eco_hold_${mode}_${corner}.txt w]
        set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 60]
        foreach path $paths {
            puts $out "[get_full_name [get_property $path endpoint]] [format %.2f [get_property $path slack]]"
        }
        close $out
        puts "eco: session hold view $mode $corner, [llength $paths] endpoints under 60 ps"
    }
}
if {[info exists ::env(ECO_STOP_AFTER_PLACEMENT)] && $::env(ECO_STOP_AFTER_PLACEMENT)} {
    foreach mode $::env(ECO_MODES) {
        load_mode $mode
    }
    puts "eco: stopped after placement (ECO_STOP_AFTER_PLACEMENT), nothing written"
    exit 0
}

# NETS TO ROUTE AGAIN
proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}
set touched [dict create]
foreach inst $changed {
    foreach net [signal_nets $inst] {
        dict set touched [$net getName] $net
    }
}
# Neighbours: cells in the same row whose outline lies within half a micron of a changed cell.
set reach [expr {[$block micronsToDbu 0.5]}]
set neighbours 0
# The cells are binned by row.
set rows [dict create]
foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} continue
    dict lappend rows [[$inst getBBox] yMin] $inst
}
set is_changed [dict create]
foreach inst $changed {
    dict set is_changed [$inst getName] 1
}
foreach inst $changed {
    set box [$inst getBBox]
    set y [$box yMin]
    if {![dict exists $rows $y]} continue
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    foreach other [dict get $rows $y] {
        if {[dict exists $is_changed [$other getName]]} continue
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1} continue
        incr neighbours
        foreach net [signal_nets $other] {
            dict set touched [$net getName] $net
        }
    }
}
if {$route_scope eq "all"} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
puts "eco: [dict size $touched] nets to route again ($route_scope), $neighbours neighbouring cells"
proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
destroy_wires [dict values $touched]
global_route -end_incremental

# DETAILED ROUTING
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
set routed 0
for {set try 1} {$try <= $route_tries} {incr try} {
    set messages $::env(LOG_DIR)/eco_route_$try.log
    utl::teeFileBegin $messages
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} {
        set routed 1
        break
    }
    set channel [open $messages]
    set text [read $channel]
    close $channel
    set nets [dict create]
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        set slash [string last / $pin]
        set name [string range $pin 0 [expr {$slash - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
            error "eco.tcl: DRT-1231 names $pin, whose cell is not in the database"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco.tcl: DRT-1231 names $pin, which is on no net"
        }
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
    if {![dict size $nets]} {
        error "eco.tcl: detailed_route stopped ($message) with no DRT-1231 pin to act on"
    }
    puts "eco: route try $try stopped on DRT-1231; destroying the wires of [dict keys $nets]"
    destroy_wires [dict values $nets]
}
if {!$routed} {
    error "eco.tcl: detailed_route stopped in each of $route_tries tries"
}

# ANTENNAS
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.log]
puts "eco: $antenna_nets nets break the antenna rule"
if {$antenna_nets > 0} {
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1
    set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.log]
    puts "eco: $antenna_nets nets break the antenna rule after repair"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
# global_connect passes over dont_touch cells.
foreach buffer $balance_buffers {
    $buffer setDoNotTouch 0
}
global_connect
foreach buffer $balance_buffers {
    $buffer setDoNotTouch 1
}
check_placement -verbose
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose} {
    error "eco.tcl: $loose supply pins on no net after global_connect"
}

# RESULT
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
# The flow's functional SDC goes on with the database, whichever modes were repaired.
file copy -force $::env(RESULTS_DIR)/../$::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

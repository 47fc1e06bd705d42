# CLOCK-LAYER ECO, one pass in a session of its own (the router keeps the blockages and layer
# range of its first call in a session, runs/release4.rst). Reads CLOCK_IN, writes CLOCK_OUT,
# and leaves the router's marker report of the pass in CLOCK_REPORT.
#
#   CLOCK_PASS=trunk  trunk nets with a wire below M5 farther than 1 um from their own pins, and
#                     with CLOCK_MARKERS trunk nets named alone in a marker on a via layer of that
#                     report, lose their wires and are routed again alone, under M2-M4
#                     routing blockages round the wires that were off their layers (local_margin),
#                     with windows round their pins and round the other nets' wires
#                     (CLOCK_REGIONS=wires), or over the box of each such net's pins grown by 3 um
#                     (CLOCK_REGIONS=nets)
#   CLOCK_PASS=leaf   leaf nets with a wire above M4 lose their wires and are routed again alone,
#                     every other net fixed, under M5 blockages over the box of each net's pins
#                     grown by 3 um, with windows round the other nets' wires only (with the
#                     routing layers at M2-M4 for the session, the router stops on a routed block:
#                     DRT-0415, "Net clu_data[0] already has routes", make clock-eco at 5d0c0f7)
#   CLOCK_PASS=repair the markers of the router's report on the pass before (CLOCK_MARKERS, one
#                     report) that name no supply net and no blockage: each signal net in one
#                     loses its wires and is routed again on its guides; a clock net in a marker
#                     with no signal net keeps its wires and gets its guides back (the router left
#                     such nets as they were on release_clk: four V5 cut spacings between a trunk
#                     net's own cuts stayed, so a trunk pass with CLOCK_MARKERS follows); every
#                     other net stays as it is, and every clock net must end on its layers
#   CLOCK_PASS=clean  the signal nets that share a marker of the passes before (CLOCK_MARKERS, the
#                     report files) with a clock net that those passes routed, and the signal nets
#                     in the passes' lists of changed nets, lose their wires and are routed again; the clock nets that those passes routed keep their wires
#                     and get their guides back, so that the router runs and its report, made with
#                     no blockage, shows every marker; then every clock net must be on its layers,
#                     or the pass fails
#
# In every pass the wires of the nets that it does not route are typed FIXED for the router and
# typed ROUTED again after it (clock_route.tcl's fix_wires and unfix_wires); the nets whose wires
# changed all the same (a wire that is not re-encoded) are listed in CLOCK_REPORT.changed, and the
# clean and repair passes route them again.
#
# Each pass routes its nets in two router iterations (end_iteration here): a pass on the routed
# block costs about 8 minutes an iteration whatever the number of nets, and its third iteration
# rips up nets that have no guides and stops on their pins (make clock-eco at 2fdbe72: the first
# trunk pass stopped in its third iteration with DRT-1231 on an SE pin of a flop it was not
# routing; runs/clock_layers.rst).
#
# The router's markers are reported, not judged: read again in a later session, the router marks
# wires that it wrote itself and that the kit's DRC deck passes (the first trunk pass on rel3_eco2
# marked 206 spacings between clock nets it did not route and the rails on M1 and M2), and during
# a trunk pass it marks the blockages against other nets' wires, which go with the blockages.
# Sign-off's drc judges the result.
#
#   CLOCK_IN=a.odb CLOCK_OUT=b.odb CLOCK_PASS=trunk CLOCK_REPORT=trunk.rpt \
#       openroad -no_init -threads N -exit flow/clock_layers.tcl
source [file join [file dirname [file normalize [info script]]] clock_route.tcl]
foreach name {CLOCK_IN CLOCK_OUT CLOCK_PASS CLOCK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_layers: $name is not set"
    }
}
if {$::env(CLOCK_PASS) ni {trunk leaf clean repair}} {
    error "clock_layers: CLOCK_PASS is $::env(CLOCK_PASS), not trunk, leaf, clean or repair"
}
read_db $::env(CLOCK_IN)
set block [ord::get_db_block]
set trunks {}
set leaves {}
foreach net [clock_preroute::clock_nets] {
    if {[clock_preroute::is_leaf $net]} {
        lappend leaves $net
    } else {
        lappend trunks $net
    }
}
# The markers of a router report: {type layer {net names} has-a-blockage {box in um}} each.
proc marker_sources {report} {
    set markers {}
    set handle [open $report]
    set text [read $handle]
    close $handle
    foreach chunk [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
        set lines [split $chunk \n]
        set type [string trim [lindex $lines 0]]
        if {![regexp -line {srcs:(.*)} $chunk - sources] || ![regexp {on Layer (\S+)} $chunk - layer]} {
            error "clock_layers: a marker in $report cannot be read: [string range $chunk 0 200]"
        }
        set names {}
        foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
            lappend names $name
        }
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $chunk - x0 y0 x1 y1]} {
            error "clock_layers: a marker in $report has no box: [string range $chunk 0 200]"
        }
        lappend markers [list $type $layer $names [regexp {obstruction:} $sources] [list $x0 $y0 $x1 $y1]]
    }
    return $markers
}

# Blockages over marker boxes: {tech_layer {x0 y0 x1 y1 in um} margin in um} each. Returns them.
proc marker_blockages {items die} {
    set block [ord::get_db_block]
    set blocks {}
    foreach item $items {
        lassign $item tech_layer box margin
        set dbu [lmap value $box {expr {round($value * [$block getDbUnitsPerMicron])}}]
        lassign [clock_preroute::grow $dbu [$block micronsToDbu $margin] $die] x0 y0 x1 y1
        lappend blocks [odb::dbObstruction_create $block $tech_layer $x0 $y0 $x1 $y1]
    }
    return $blocks
}

proc names {nets} {
    return [lmap net $nets {$net getName}]
}
set end_iteration 1
set args [list -verbose 1 -droute_end_iter $end_iteration]
set report $::env(CLOCK_REPORT)
file delete -force $report
set start [clock seconds]
puts "clock_layers: [llength $trunks] trunk and [llength $leaves] leaf nets"
switch -- $::env(CLOCK_PASS) {
    trunk {
        set misses [clock_preroute::layer_misses $trunks]
        puts "clock_layers: [llength $misses] trunk nets off their layers: [names $misses]"
        # With CLOCK_MARKERS (reports of repair passes, the last one the pass just before), a trunk
        # net named alone in a marker on a via layer of the last report (two of its own cuts too
        # close: the router does not cost a net's cuts against its own, so a pass's two
        # iterations can leave them) is routed again too, with that via layer blocked over each
        # such marker of the net in every listed report, grown by cut_margin, so that neither cut
        # returns to a place where one stood before.
        set cut_boxes {}
        if {[info exists ::env(CLOCK_MARKERS)] && $::env(CLOCK_MARKERS) ne ""} {
            set by_name [dict create]
            foreach net $trunks {
                dict set by_name [$net getName] $net
            }
            set own [dict create]
            foreach file $::env(CLOCK_MARKERS) {
                if {![file readable $file]} {
                    error "clock_layers: marker report $file is missing"
                }
                foreach marker [marker_sources $file] {
                    lassign $marker type layer names obstruction box
                    set tech_layer [[ord::get_db_tech] findLayer $layer]
                    if {$tech_layer eq "NULL"} {
                        error "clock_layers: a marker in $file is on layer $layer, which the kit does not have"
                    }
                    if {$obstruction || [llength $names] != 1 || [$tech_layer getType] ne "CUT"} continue
                    set margin $clock_preroute::cut_margin
                    # The database keeps the escapes of a hierarchical name, as the report does.
                    set name [lindex $names 0]
                    if {![dict exists $by_name $name]} {
                        set name [string map {\\ {}} $name]
                    }
                    if {![dict exists $by_name $name]} continue
                    dict lappend own $name [list $file $tech_layer $box $margin]
                }
            }
            set last [lindex $::env(CLOCK_MARKERS) end]
            dict for {name items} $own {
                if {[lsearch -index 0 -exact $items $last] < 0} continue
                set net [dict get $by_name $name]
                if {$net ni $misses} {
                    lappend misses $net
                }
                foreach item $items {
                    lappend cut_boxes [lrange $item 1 3]
                }
            }
            puts "clock_layers: [llength $cut_boxes] via blockages over own-cut markers in $::env(CLOCK_MARKERS); nets to route: [names $misses]"
        }
        if {[llength $misses]} {
            set die_box [$block getDieArea]
            set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
            set margin [$block micronsToDbu $clock_preroute::local_margin]
            set clock_preroute::regions {}
            set scope [expr {[info exists ::env(CLOCK_REGIONS)] ? $::env(CLOCK_REGIONS) : "wires"}]
            if {$scope eq "wires"} {
                foreach net $misses {
                    foreach box [clock_preroute::off_boxes $net] {
                        lappend clock_preroute::regions [clock_preroute::grow $box $margin $die]
                    }
                }
            } elseif {$scope eq "nets"} {
                set margin [$block micronsToDbu $clock_preroute::region_margin]
                foreach net $misses {
                    set box [$net getTermBBox]
                    lappend clock_preroute::regions [clock_preroute::grow \
                        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $margin $die]
                }
            } else {
                error "clock_layers: CLOCK_REGIONS is $scope, not wires or nets"
            }
            foreach net $misses {
                odb::dbWire_destroy [$net getWire]
            }
            set cut_blocks [marker_blockages $cut_boxes $die]
            set routed [names $misses]
            set failed [catch {clock_preroute::pass trunklocal $misses $report {*}$args} message]
            foreach obstruction $cut_blocks {
                odb::dbObstruction_destroy $obstruction
            }
            if {$failed} {
                error $message
            }
            set misses [clock_preroute::layer_misses $trunks]
            puts "clock_layers: [llength $misses] trunk nets off their layers after the pass: [names $misses]"
        }
    }
    leaf {
        set misses [clock_preroute::layer_misses $leaves]
        puts "clock_layers: [llength $misses] leaf nets off their layers: [names $misses]"
        if {[llength $misses]} {
            set die_box [$block getDieArea]
            set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
            set margin [$block micronsToDbu $clock_preroute::region_margin]
            set clock_preroute::regions {}
            foreach net $misses {
                set box [$net getTermBBox]
                lappend clock_preroute::regions [clock_preroute::grow \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $margin $die]
            }
            foreach net $misses {
                odb::dbWire_destroy [$net getWire]
            }
            set routed [names $misses]
            clock_preroute::pass leaflocal $misses $report {*}$args
            set misses [clock_preroute::layer_misses $leaves]
            puts "clock_layers: [llength $misses] leaf nets off their layers after the pass: [names $misses]"
        }
    }
    repair {
        if {![info exists ::env(CLOCK_MARKERS)] || [llength $::env(CLOCK_MARKERS)] != 1} {
            error "clock_layers: CLOCK_MARKERS must name the one report of the pass before"
        }
        set file [lindex $::env(CLOCK_MARKERS) 0]
        if {![file readable $file] || ![file readable $file.changed]} {
            error "clock_layers: marker report $file or its list of changed nets is missing"
        }
        set clocks [dict create]
        foreach net [concat $trunks $leaves] {
            dict set clocks [$net getName] $net
        }
        set handle [open $file.changed]
        set changed [read $handle]
        close $handle
        # Markers on M1 and M2 that name a supply net are the rail spacings that the router finds
        # on wires read again from the database (header); markers on a blockage belong to a
        # pass's own blockages. Neither is repaired here. A supply marker on M3 or above (a via
        # pad of the grid) has its signal net routed again.
        set signal [dict create]
        set mend [dict create]
        set classes [dict create]
        set supply_boxes {}
        foreach marker [marker_sources $file] {
            lassign $marker type layer names obstruction box
            set supply 0
            foreach name $names {
                if {$name in {VDD VSS}} { set supply 1 }
            }
            set own {}
            set clock_names {}
            foreach name $names {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    set net [$block findNet [string map {\\ {}} $name]]
                }
                if {$net eq "NULL" && !($name in {VDD VSS})} {
                    error "clock_layers: a marker names net $name, which is not in the database"
                }
                if {$name in {VDD VSS}} continue
                if {[dict exists $clocks [$net getName]]} {
                    lappend clock_names [$net getName]
                } else {
                    lappend own $net
                }
            }
            if {$obstruction || ($supply && $layer in {M1 M2}) || ([llength $own] + [llength $clock_names]) == 0} {
                dict incr classes "left [expr {$obstruction ? "blockage" : "supply"}] $type $layer"
                continue
            }
            if {[llength $own]} {
                dict incr classes "signal $type $layer"
                foreach net $own {
                    dict set signal [$net getName] $net
                }
                # Beside a supply shape the router put the same wire back (net12788 on M4, in
                # two repair passes on release_clk), so the layer is blocked there.
                if {$supply} {
                    lappend supply_boxes [list [[ord::get_db_tech] findLayer $layer] $box $clock_preroute::supply_margin]
                }
            } else {
                dict incr classes "clock $type $layer"
                foreach name $clock_names {
                    dict set mend $name [dict get $clocks $name]
                }
            }
        }
        dict for {key count} $classes {
            puts "clock_layers: markers of the pass before, $key: $count"
        }
        # Nets whose wires the pass before changed without routing them (clock_route.tcl's unfix_wires).
        foreach name $changed {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "clock_layers: the pass before lists changed net $name, which is not in the database"
            }
            if {[dict exists $clocks $name]} {
                dict set mend $name $net
            } else {
                dict set signal $name $net
            }
        }
        puts "clock_layers: [llength $changed] nets changed by the pass before without being routed: $changed"
        puts "clock_layers: [dict size $signal] signal nets to route again: [dict keys $signal]"
        puts "clock_layers: [dict size $mend] clock nets to mend in place: [dict keys $mend]"
        set routed [concat [dict keys $signal] [dict keys $mend]]
        if {[llength $routed]} {
            foreach net [concat [dict values $signal] [dict values $mend]] {
                if {[llength [$net getGuides]] == 0} {
                    error "clock_layers: [$net getName] has no guides to route it again"
                }
            }
            foreach net [dict values $signal] {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            set die_box [$block getDieArea]
            set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
            set supply_blocks [marker_blockages $supply_boxes $die]
            puts "clock_layers: [llength $supply_blocks] blockages over supply markers of signal nets"
            set failed [catch {clock_preroute::pass repair [concat [dict values $signal] [dict values $mend]] $report {*}$args} message]
            foreach obstruction $supply_blocks {
                odb::dbObstruction_destroy $obstruction
            }
            if {$failed} {
                error $message
            }
            set classes [dict create]
            foreach marker [marker_sources $report] {
                lassign $marker type layer names obstruction
                set touches 0
                foreach name $names {
                    if {$name in $routed || [string map {\\ {}} $name] in $routed} {
                        set touches 1
                    }
                }
                set supply [expr {"VDD" in $names || "VSS" in $names}]
                dict incr classes "[expr {$touches ? "routed here" : "other"}][expr {$supply ? " supply" : ""}] $type $layer"
            }
            dict for {key count} $classes {
                puts "clock_layers: markers after the repair pass, $key: $count"
            }
        }
        set misses [clock_preroute::layer_misses [concat $trunks $leaves]]
        puts "clock_layers: after the repair pass [llength $misses] clock nets off their layers"
        if {[llength $misses]} {
            error "clock_layers: the clock-layer ECO ends with [llength $misses] clock nets off their layers: [names $misses]"
        }
    }
    clean {
        if {![info exists ::env(CLOCK_MARKERS)]} {
            error "clock_layers: CLOCK_MARKERS is not set"
        }
        # Clock nets that the passes before routed, from their lists.
        set moved [dict create]
        set changed [dict create]
        foreach file $::env(CLOCK_MARKERS) {
            foreach part [list $file $file.nets $file.changed] {
                if {![file readable $part]} {
                    error "clock_layers: marker report $file, its net list or its list of changed nets is missing ($part)"
                }
            }
            set handle [open $file.nets]
            foreach name [read $handle] {
                dict set moved $name 1
            }
            close $handle
            set handle [open $file.changed]
            foreach name [read $handle] {
                dict set changed $name 1
            }
            close $handle
        }
        set clocks [dict create]
        foreach net [concat $trunks $leaves] {
            dict set clocks [$net getName] 1
        }
        set signal [dict create]
        # Nets that a pass did not route but whose wires changed in it (not re-encoded as FIXED): a
        # signal net is routed again here, a clock net is mended like the clock nets that a pass routed.
        foreach name [dict keys $changed] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "clock_layers: a pass's list of changed nets names $name, which is not in the database"
            }
            if {[dict exists $clocks $name]} {
                dict set moved $name 1
            } else {
                dict set signal $name $net
            }
        }
        puts "clock_layers: [dict size $changed] nets changed by the passes without being routed: [dict keys $changed]"
        set classes [dict create]
        foreach file $::env(CLOCK_MARKERS) {
            foreach marker [marker_sources $file] {
                lassign $marker type layer names obstruction
                set touches 0
                foreach name $names {
                    if {[dict exists $moved $name]} {
                        set touches 1
                    }
                }
                set class [expr {$obstruction ? "blockage" : ($touches ? "moved" : "other")}]
                dict incr classes "$class $type $layer"
                if {$class ne "moved"} continue
                foreach name $names {
                    if {$name in {VDD VSS} || [dict exists $clocks $name]} continue
                    set net [$block findNet $name]
                    if {$net eq "NULL"} {
                        set net [$block findNet [string map {\\ {}} $name]]
                    }
                    if {$net eq "NULL"} {
                        error "clock_layers: a marker names net $name, which is not in the database"
                    }
                    dict set signal $name $net
                }
            }
        }
        dict for {key count} $classes {
            puts "clock_layers: markers of the passes, $key: $count"
        }
        puts "clock_layers: [dict size $signal] signal nets share a marker with a routed clock net: [dict keys $signal]"
        # The clock nets that the passes routed keep their wires and get their guides back, so that
        # the router runs whenever a pass before routed a net: a pass under blockages does not
        # report the markers of the nets that it rewrote beside them (a net without guides is
        # still rewritten within a worker), and this pass's report, made with no blockage, is the
        # one that the repair pass reads.
        set mend [dict create]
        foreach name [dict keys $moved] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                error "clock_layers: a pass's list names net $name, which is not in the database"
            }
            dict set mend [$net getName] $net
        }
        set routed [concat [dict keys $signal] [dict keys $mend]]
        if {[llength $routed]} {
            foreach net [concat [dict values $signal] [dict values $mend]] {
                if {[llength [$net getGuides]] == 0} {
                    error "clock_layers: [$net getName] has no guides to route it again"
                }
            }
            foreach net [dict values $signal] {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            clock_preroute::pass clean [concat [dict values $signal] [dict values $mend]] $report {*}$args
            set classes [dict create]
            foreach marker [marker_sources $report] {
                lassign $marker type layer names obstruction
                set touches 0
                foreach name $names {
                    if {[dict exists $moved $name] || [dict exists $signal $name]} {
                        set touches 1
                    }
                }
                dict incr classes "[expr {$touches ? "routed here" : "other"}] $type $layer"
            }
            dict for {key count} $classes {
                puts "clock_layers: markers after the clean pass, $key: $count"
            }
        }
        set misses [clock_preroute::layer_misses [concat $trunks $leaves]]
        puts "clock_layers: after the clean pass [llength $misses] clock nets off their layers"
        if {[llength $misses]} {
            error "clock_layers: the clock-layer ECO ends with [llength $misses] clock nets off their layers: [names $misses]"
        }
    }
}
# A pass with no net to route leaves an empty report, as the router does with no marker. The
# nets that the pass routed go beside the report.
if {![file exists $report]} {
    close [open $report w]
}
set handle [open $report.nets w]
puts $handle [expr {[info exists routed] ? $routed : {}}]
close $handle
# Other nets whose wires the router changed (clock_route.tcl's unfix_wires), which the clean pass
# routes again.
set handle [open $report.changed w]
puts $handle [expr {[info exists routed] ? $clock_preroute::changed_nets : {}}]
close $handle
puts "clock_layers: $::env(CLOCK_PASS) pass [expr {[clock seconds] - $start}] s"
write_db $::env(CLOCK_OUT)

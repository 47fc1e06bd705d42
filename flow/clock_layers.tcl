# CLOCK-LAYER ECO, one pass in a session of its own (the router keeps the blockages and layer
# range of its first call in a session, runs/release4.rst). Reads CLOCK_IN, writes CLOCK_OUT,
# and leaves the router's marker report of the pass in CLOCK_REPORT.
#
#   CLOCK_PASS=trunk  trunk nets with a wire below M5 farther than 1 um from their own pins lose
#                     their wires and are routed again alone, every other net fixed, under M2-M4
#                     routing blockages round the wires that were off their layers (local_margin),
#                     with windows round their pins and round the other nets' wires
#                     (CLOCK_REGIONS=wires), or over the box of each such net's pins grown by 3 um
#                     (CLOCK_REGIONS=nets)
#   CLOCK_PASS=leaf   leaf nets with a wire above M4 lose their wires and are routed again alone,
#                     every other net fixed, under M5 blockages over the box of each net's pins
#                     grown by 3 um, with windows round the other nets' wires only (with the
#                     routing layers at M2-M4 for the session, the router stops on a routed block:
#                     DRT-0415, "Net clu_data[0] already has routes", make clock-eco at 5d0c0f7)
#   CLOCK_PASS=clean  the signal nets that share a marker of the passes before (CLOCK_MARKERS, the
#                     report files) with a clock net that those passes routed lose their wires and
#                     are routed again, every clock net fixed; then every clock net must be on its
#                     layers, or the pass fails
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
if {$::env(CLOCK_PASS) ni {trunk leaf clean}} {
    error "clock_layers: CLOCK_PASS is $::env(CLOCK_PASS), not trunk, leaf or clean"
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
# The markers of a router report: {type layer {net names} has-a-blockage} each.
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
        lappend markers [list $type $layer $names [regexp {obstruction:} $sources]]
    }
    return $markers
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
            set routed [names $misses]
            clock_preroute::pass trunklocal $misses $report {*}$args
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
    clean {
        if {![info exists ::env(CLOCK_MARKERS)]} {
            error "clock_layers: CLOCK_MARKERS is not set"
        }
        # Clock nets that the passes before routed, from their lists.
        set moved [dict create]
        foreach file $::env(CLOCK_MARKERS) {
            if {![file readable $file] || ![file readable $file.nets]} {
                error "clock_layers: marker report $file or its net list is missing"
            }
            set handle [open $file.nets]
            foreach name [read $handle] {
                dict set moved $name 1
            }
            close $handle
        }
        set clocks [dict create]
        foreach net [concat $trunks $leaves] {
            dict set clocks [$net getName] 1
        }
        set signal [dict create]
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
        set routed [dict keys $signal]
        if {[dict size $signal]} {
            foreach net [dict values $signal] {
                if {[llength [$net getGuides]] == 0} {
                    error "clock_layers: [$net getName] has no guides to route it again"
                }
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            clock_preroute::pass clean [dict values $signal] $report {*}$args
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
puts "clock_layers: $::env(CLOCK_PASS) pass [expr {[clock seconds] - $start}] s"
write_db $::env(CLOCK_OUT)

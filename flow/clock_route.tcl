# CLOCK ROUTE: procedures that route clock nets alone under hard layers
# The specification puts clock trunks on M5 to M7 and leaf nets on M2 to M4. The detailed router
# treats a net's guides as a cost, not a bound. With every net competing it left the trunk nets'
# M5 and M6 guides for M4 steps and links of 1 to 6 um beside their pins, and the leaf guides for
# 0.1 um M5 stubs (runs/clock_layers.rst). Routed first and alone, on rel3's global route, the
# clock nets still had 53 wires off their layers: the router prefers a short step off its guide
# to two more vias, whether or not other nets compete. These procedures make the layers hard.
#
# The flow uses them in the clock-layer ECO on the routed block (flow/clock_layers.tcl, make
# clock-eco): a trunk net off its layers is routed again alone under M2-M4 blockages round the
# wires that were off (local_blockages), a leaf net under M5 blockages, and in every pass the
# other nets' wires are typed FIXED (fix_wires) so that the router leaves them as they are.
#
# The trials in scripts/trials/ use them to pre-route the clock nets before the signal nets on a
# global-routed database:
#   trunk pass  the trunk nets alone, with routing blockages on M2 to M4 over each trunk net's
#               region except a window round each pin of a trunk net (pin_window) and round the
#               wires that other nets already have there (wire_window)
#   repair pass trunk nets with a wire below M5 farther than 1 um from their own pins (make
#               check-layout's reach for pin access) lose their wires and are routed again, with
#               windows round their own pins only
#   leaf pass   the leaf nets alone, with the design's routing layers set to M2-M4 (the router
#               takes its layer range from set_routing_layers and refuses -top_routing_layer)
#   signal pass the clock nets give up their guides and the router, which rips up only nets that
#               have guides, routes the signal nets around their wires; nets left in a marker of
#               a clock pass keep their guides
#
# The router keeps its own copy of the design between detailed_route calls in one session, with
# the blockages and layer range of the first call, so each pass needs a session of its own
# (flow/clock_layers.tcl, scripts/trials/clock_passes.tcl). clock_preroute_route runs the trial's
# passes in one session; it is kept because make release at 0cc583d ran it in the route stage
# and failed so (runs/release4.rst).

namespace eval clock_preroute {
    variable saved_clock {}
    variable marked {}
    # Blockage windows: round a pin of a trunk net, and round another net's wire.
    variable pin_window 0.45
    variable wire_window 0.1
    # Each blockage region is a trunk net's pin box grown by this much (um).
    variable region_margin 3.0
    variable blocked_layers {M2 M3 M4}
    variable access_reach 1.0
    # Router passes in a clock pass. The leaf pass on rel3's global route stood at 289 and 290
    # markers from its second pass to its fourth, and in make release at 5ff8afb the trunk pass
    # (0.2 um windows) stood at 89 from its sixth pass, and its eighth pass, the router's first
    # "stubborn tiles" pass, rose past 48 GB and was killed. Six passes stop short of it; the
    # nets in markers go on to the signal pass.
    variable end_iteration 6
    variable repair_passes 2
    variable leaf_layers M2-M4
    variable trunk_layers M5-M7
    # Local repair: blockage region round each wire off its layers (um). With 3 um, 8 of 39 trunk
    # nets on rel3_eco2 found another M4 step just beside the region, and a second pass takes
    # them; with 5 um the 485,174 blockages took the router past 46 GB (runs/clock_layers.rst).
    variable local_margin 3.0
    # Local repair: window round another net's wire, from its centre line (um). A window must
    # keep the blockage clear of the wire (M2 and M3 half width 9 nm + spacing 18 nm, M4 12 + 24
    # nm) and cover the next track (M2 and M3 at 36 nm, whose wire starts at 27 nm; M4 at 48 nm,
    # from 36 nm): 40 nm does both on the three layers. The 0.1 um of the trunk pass on a global
    # route let a trunk net run along the next track inside the window (7 of 39 nets still off
    # after two passes on rel3_eco2).
    variable local_wire_window 0.04
    # Trunk pass on a net's own cut markers: the via layer is blocked over each marker's box
    # grown by this much (um). A marker spans the gap between two cuts (32 nm on V5). With 50 nm
    # (both cuts covered) the router put one of three nets' pair of cuts two M6 tracks away, 128
    # nm from the blocked box; 200 nm keeps four M6 tracks (64 nm) and four M5 tracks (48 nm) on
    # each side free of V5 cuts of any net.
    variable cut_margin 0.2
    # A wire beside a supply shape on M3 or above (a marker of the router's report): its layer is
    # blocked over the marker grown by this much (um) while the net is routed again, more than
    # the 24 nm M4 spacing.
    variable supply_margin 0.05
}

proc clock_preroute::is_leaf {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(DFF|SDF)} [$master getName]] || [$master isBlock]} {
            return 1
        }
    }
    return 0
}

proc clock_preroute::clock_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
    return $nets
}

proc clock_preroute::guide_record {net} {
    set records {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set via [$guide getViaLayer]
        lappend records [list [$guide getLayer] [expr {$via eq "NULL" ? "" : $via}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    return $records
}

# Clears the guides of NETS and returns them as {net records ...}.
proc clock_preroute::set_aside {nets} {
    set saved {}
    foreach net $nets {
        set records [guide_record $net]
        if {![llength $records]} continue
        lappend saved $net $records
        $net clearGuides
    }
    return $saved
}

proc clock_preroute::give_back {saved} {
    set count 0
    foreach {net records} $saved {
        foreach record $records {
            lassign $record layer via x0 y0 x1 y1 congested jumper to_term
            set guide [odb::dbGuide_create $net $layer [expr {$via eq "" ? "NULL" : $via}] \
                [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
            if {$jumper} { $guide setIsJumper 1 }
            if {$to_term} { $guide setIsConnectedToTerm 1 }
            incr count
        }
    }
    return $count
}

proc clock_preroute::grow {box by clip} {
    lassign $box x0 y0 x1 y1
    lassign $clip cx0 cy0 cx1 cy1
    return [list [expr {max($x0 - $by, $cx0)}] [expr {max($y0 - $by, $cy0)}] \
        [expr {min($x1 + $by, $cx1)}] [expr {min($y1 + $by, $cy1)}]]
}

proc clock_preroute::overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc clock_preroute::pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# Wire runs and via points of a routed net, by layer name: {layer {x0 y0 x1 y1}} pairs.
proc clock_preroute::wire_boxes {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set boxes {}
    set layer ""
    set point {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set point {}
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set next [lrange [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            lassign [expr {[llength $point] ? $point : $next}] x0 y0
            lassign $next x1 y1
            lappend boxes [$layer getName] [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
            set point $next
        } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set bottom [$via getBottomLayer]
            set top [$via getTopLayer]
            lassign $point x y
            lappend boxes [$bottom getName] [list $x $y $x $y] [$top getName] [list $x $y $x $y]
            set layer [expr {[$layer getName] eq [$bottom getName] ? $top : $bottom}]
        }
    }
    return $boxes
}

# Rectangles of REGION not covered by WINDOWS, in horizontal bands. The bands are swept from
# south to north with the windows that are open across each band, so the time grows with the
# bands times the open windows, not times all windows.
proc clock_preroute::complement {region windows} {
    lassign $region rx0 ry0 rx1 ry1
    set ys [list $ry0 $ry1]
    set clipped {}
    foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        set wy0 [expr {max($wy0, $ry0)}]
        set wy1 [expr {min($wy1, $ry1)}]
        if {$wy0 >= $wy1} continue
        lappend clipped [list $wx0 $wy0 $wx1 $wy1]
        lappend ys $wy0 $wy1
    }
    set ys [lsort -integer -unique $ys]
    set pending [lsort -integer -index 1 $clipped]
    set next 0
    set open {}
    set rectangles {}
    for {set i 0} {$i < [llength $ys] - 1} {incr i} {
        set y0 [lindex $ys $i]
        set y1 [lindex $ys [expr {$i + 1}]]
        set still {}
        foreach window $open {
            if {[lindex $window 3] > $y0} {
                lappend still $window
            }
        }
        set open $still
        while {$next < [llength $pending] && [lindex $pending $next 1] <= $y0} {
            if {[lindex $pending $next 3] > $y0} {
                lappend open [lindex $pending $next]
            }
            incr next
        }
        set x $rx0
        foreach window [lsort -integer -index 0 $open] {
            lassign $window cx0 - cx1
            if {$cx0 > $x} {
                lappend rectangles [list $x $y0 [expr {min($cx0, $rx1)}] $y1]
            }
            set x [expr {max($x, $cx1)}]
            if {$x >= $rx1} break
        }
        if {$x < $rx1} {
            lappend rectangles [list $x $y0 $rx1 $y1]
        }
    }
    # A rectangle that continues one of the band below with the same x span extends it.
    set merged {}
    set last [dict create]
    foreach rectangle $rectangles {
        lassign $rectangle x0 y0 x1 y1
        set key "$x0,$x1"
        if {[dict exists $last $key]} {
            set index [dict get $last $key]
            if {[lindex $merged $index 3] == $y0} {
                lset merged $index 3 $y1
                continue
            }
        }
        dict set last $key [llength $merged]
        lappend merged $rectangle
    }
    return $merged
}

# Routing blockages on the blocked layers for the trunk pass of TRUNKS. Returns the obstructions.
proc clock_preroute::trunk_blockages {trunks} {
    variable pin_window
    variable wire_window
    variable region_margin
    variable blocked_layers
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die_box [$block getDieArea]
    set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
    set pin_grow [$block micronsToDbu $pin_window]
    set wire_grow [$block micronsToDbu $wire_window]
    set margin [$block micronsToDbu $region_margin]
    # Pin windows, and one region per trunk net.
    set pins {}
    set regions {}
    foreach net $trunks {
        set boxes [pin_boxes $net]
        set x0 [lindex $die 2]; set y0 [lindex $die 3]; set x1 [lindex $die 0]; set y1 [lindex $die 1]
        foreach box $boxes {
            lappend pins [grow $box $pin_grow $die]
            set x0 [expr {min($x0, [lindex $box 0])}]
            set y0 [expr {min($y0, [lindex $box 1])}]
            set x1 [expr {max($x1, [lindex $box 2])}]
            set y1 [expr {max($y1, [lindex $box 3])}]
        }
        lappend regions [grow [list $x0 $y0 $x1 $y1] $margin $die]
    }
    # Wires that other nets already have, by layer.
    set wires [dict create]
    foreach layer $blocked_layers {
        dict set wires $layer {}
    }
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach {layer box} [wire_boxes $wire] {
            if {[dict exists $wires $layer]} {
                dict lappend wires $layer [grow $box $wire_grow $die]
            }
        }
    }
    # The regions are merged where they overlap, so that no two blockages overlap.
    set merged {}
    foreach region [lsort -integer -index 0 $regions] {
        set joined 0
        for {set i 0} {$i < [llength $merged]} {incr i} {
            if {[overlaps $region [lindex $merged $i]]} {
                lassign [lindex $merged $i] mx0 my0 mx1 my1
                lassign $region x0 y0 x1 y1
                lset merged $i [list [expr {min($mx0, $x0)}] [expr {min($my0, $y0)}] [expr {max($mx1, $x1)}] [expr {max($my1, $y1)}]]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend merged $region
        }
    }
    set changed 1
    while {$changed} {
        set changed 0
        set next {}
        foreach region $merged {
            set joined 0
            for {set i 0} {$i < [llength $next]} {incr i} {
                if {[overlaps $region [lindex $next $i]]} {
                    lassign [lindex $next $i] mx0 my0 mx1 my1
                    lassign $region x0 y0 x1 y1
                    lset next $i [list [expr {min($mx0, $x0)}] [expr {min($my0, $y0)}] [expr {max($mx1, $x1)}] [expr {max($my1, $y1)}]]
                    set joined 1
                    set changed 1
                    break
                }
            }
            if {!$joined} {
                lappend next $region
            }
        }
        set merged $next
    }
    set obstructions {}
    foreach layer $blocked_layers {
        set tech_layer [$tech findLayer $layer]
        foreach region $merged {
            set windows {}
            foreach window [concat $pins [dict get $wires $layer]] {
                if {[overlaps $window $region]} {
                    lappend windows $window
                }
            }
            foreach rectangle [complement $region $windows] {
                lappend obstructions [odb::dbObstruction_create $block $tech_layer {*}$rectangle]
            }
        }
    }
    puts "clock_preroute: [llength $obstructions] blockages on $blocked_layers in [llength $merged] regions for [llength $trunks] trunk nets"
    return $obstructions
}

# Boxes merged where they overlap, until no two overlap.
proc clock_preroute::merge_boxes {boxes} {
    set merged $boxes
    set changed 1
    while {$changed} {
        set changed 0
        set next {}
        foreach box $merged {
            set joined 0
            for {set i 0} {$i < [llength $next]} {incr i} {
                if {[overlaps $box [lindex $next $i]]} {
                    lassign [lindex $next $i] mx0 my0 mx1 my1
                    lassign $box x0 y0 x1 y1
                    lset next $i [list [expr {min($mx0, $x0)}] [expr {min($my0, $y0)}] [expr {max($mx1, $x1)}] [expr {max($my1, $y1)}]]
                    set joined 1
                    set changed 1
                    break
                }
            }
            if {!$joined} {
                lappend next $box
            }
        }
        set merged $next
    }
    return $merged
}

# Wires of trunk net NET below M5 that lie farther than access_reach from every pin of the net.
proc clock_preroute::off_boxes {net} {
    variable access_reach
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set reach [$block micronsToDbu $access_reach]
    set trunk_bottom [[$tech findLayer M5] getRoutingLevel]
    set pins [pin_boxes $net]
    set boxes {}
    foreach {layer box} [wire_boxes [$net getWire]] {
        set level [[$tech findLayer $layer] getRoutingLevel]
        if {$level == 0 || $level >= $trunk_bottom} continue
        lassign $box x0 y0 x1 y1
        set near 0
        foreach pin $pins {
            lassign $pin px0 py0 px1 py1
            if {max($px0 - $x0, $x1 - $px1, $py0 - $y0, $y1 - $py1, 0) <= $reach} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend boxes $box
        }
    }
    return $boxes
}

# Routing blockages on the blocked layers over REGIONS only (local repair on a routed block),
# with windows round the pins of NETS and round every other net's wires in the regions.
variable clock_preroute::regions {}
proc clock_preroute::local_blockages {nets {blocked_layers {M2 M3 M4}} {pin_window 0.45}} {
    variable regions
    variable local_wire_window
    set wire_window $local_wire_window
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die_box [$block getDieArea]
    set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
    set pin_grow [$block micronsToDbu $pin_window]
    set wire_grow [$block micronsToDbu $wire_window]
    set merged [merge_boxes $regions]
    set pins {}
    if {$pin_window > 0} {
        foreach net $nets {
            foreach box [pin_boxes $net] {
                lappend pins [grow $box $pin_grow $die]
            }
        }
    }
    # Other nets' wires, bucketed by 5 um cells over the regions.
    set cell [$block micronsToDbu 5.0]
    set buckets [dict create]
    set index 0
    foreach region $merged {
        lassign $region x0 y0 x1 y1
        for {set i [expr {$x0 / $cell}]} {$i <= $x1 / $cell} {incr i} {
            for {set j [expr {$y0 / $cell}]} {$j <= $y1 / $cell} {incr j} {
                dict lappend buckets "$i,$j" $index
            }
        }
        incr index
    }
    set windows [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach {layer box} [wire_boxes $wire] {
            if {$layer ni $blocked_layers} continue
            set grown [grow $box $wire_grow $die]
            lassign $grown x0 y0 x1 y1
            set seen {}
            for {set i [expr {$x0 / $cell}]} {$i <= $x1 / $cell} {incr i} {
                for {set j [expr {$y0 / $cell}]} {$j <= $y1 / $cell} {incr j} {
                    if {![dict exists $buckets "$i,$j"]} continue
                    foreach k [dict get $buckets "$i,$j"] {
                        if {$k in $seen} continue
                        lappend seen $k
                        if {[overlaps $grown [lindex $merged $k]]} {
                            dict lappend windows "$layer,$k" $grown
                        }
                    }
                }
            }
        }
    }
    set obstructions {}
    foreach layer $blocked_layers {
        set tech_layer [$tech findLayer $layer]
        for {set k 0} {$k < [llength $merged]} {incr k} {
            set region [lindex $merged $k]
            set local [expr {[dict exists $windows "$layer,$k"] ? [dict get $windows "$layer,$k"] : {}}]
            foreach window $pins {
                if {[overlaps $window $region]} {
                    lappend local $window
                }
            }
            foreach rectangle [complement $region $local] {
                lappend obstructions [odb::dbObstruction_create $block $tech_layer {*}$rectangle]
            }
        }
    }
    puts "clock_preroute: [llength $obstructions] local blockages on $blocked_layers in [llength $merged] regions for [llength $nets] nets"
    return $obstructions
}

# Net names in the markers of a detailed-route DRC report.
proc clock_preroute::marker_nets {report} {
    set names {}
    if {![file exists $report]} {
        return $names
    }
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        foreach {- name} [regexp -all -inline {net:([^ ]+)} $line] {
            dict set names $name 1
        }
    }
    close $handle
    return $names
}

# Wires of type FIXED for the nets that a pass does not route. The detailed router's reader marks a
# net fixed when the first path of its wire is of type FIXED, and does not rip up a fixed net; a
# net whose guides are only set aside is still rewritten within a worker beside a blockage and its
# markers are not reported (runs/clock_layers.rst, release_clk). ODB has no call that changes a
# wire's type, so retype decodes the wire and encodes it again with every path of the given type,
# then compares the new encoding with the old one entry by entry: the data must be equal and each
# opcode equal but for its wire-type bits (the high three; the operation is the low five). A path's
# non-default rule is re-encoded with it; a wire with an operation that is not re-encoded here (a
# rule on a junction, a short or a virtual wire) is left as it was and counted. Each other net's encoding is kept as a CRC-32 (whole encodings of
# 86,877 nets took the pass to 48.1 GB in the trial), and after the router each net is typed
# ROUTED again and its CRC compared: the nets whose wires changed are listed (changed_nets), and
# the clean pass routes them again.
proc clock_preroute::wire_text {wire} {
    set n [$wire length]
    set text {}
    for {set i 0} {$i < $n} {incr i} {
        append text [$wire getOpcode $i] : [$wire getData $i] " "
    }
    return $text
}

proc clock_preroute::wire_crc {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return none }
    return [zlib crc32 [wire_text $wire]]
}

# retype NET TYPE: returns 1, or 0 when the wire was left as it was.
proc clock_preroute::retype {net type} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 1 }
    set n [$wire length]
    set ops0 {}
    set data0 {}
    for {set i 0} {$i < $n} {incr i} {
        lappend ops0 [$wire getOpcode $i]
        lappend data0 [$wire getData $i]
    }
    set d [odb::dbWireDecoder]
    $d begin $wire
    set items {}
    while 1 {
        set op [$d next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} break
        if {$op == $::odb::dbWireDecoder_PATH} {
            lappend items [list PATH [$d getLayer]]
        } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
            lappend items [list JUNCTION [$d getJunctionValue]]
        } elseif {$op == $::odb::dbWireDecoder_POINT} {
            lappend items [list POINT {*}[lrange [$d getPoint] 0 1] [$d getJunctionId]]
        } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
            lappend items [list POINT_EXT {*}[lrange [$d getPoint_ext] 0 2] [$d getJunctionId]]
        } elseif {$op == $::odb::dbWireDecoder_VIA} {
            lappend items [list VIA [$d getVia] [$d getJunctionId]]
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
            lappend items [list TECH_VIA [$d getTechVia] [$d getJunctionId]]
        } elseif {$op == $::odb::dbWireDecoder_RECT} {
            set j [$d getJunctionId]
            lappend items [list RECT [$wire getData $j] [$wire getData [expr {$j + 1}]] \
                [$wire getData [expr {$j + 2}]] [$wire getData [expr {$j + 3}]]]
        } elseif {$op == $::odb::dbWireDecoder_ITERM} {
            lappend items [list ITERM [$d getITerm]]
        } elseif {$op == $::odb::dbWireDecoder_BTERM} {
            lappend items [list BTERM [$d getBTerm]]
        } elseif {$op == $::odb::dbWireDecoder_RULE && [lindex $items end 0] eq "PATH" && [llength [lindex $items end]] == 2} {
            # A path with a non-default rule (the clock nets' rule): re-encoded with its rule.
            lset items end [list PATH [lindex $items end 1] [$d getRule]]
        } else {
            return 0
        }
    }
    set e [odb::dbWireEncoder]
    $e begin $wire
    for {set k 0} {$k < [llength $items]} {incr k} {
        set item [lindex $items $k]
        switch -- [lindex $item 0] {
            PATH {
                if {[llength $item] == 3} {
                    $e newPath [lindex $item 1] $type [lindex $item 2]
                } else {
                    $e newPath [lindex $item 1] $type
                }
            }
            JUNCTION {
                set next [lindex $items [expr {$k + 1}]]
                if {[lindex $next 0] eq "POINT"} {
                    $e newPath [lindex $item 1] $type
                } elseif {[lindex $next 0] eq "POINT_EXT"} {
                    $e newPathExt [lindex $item 1] [lindex $next 3] $type
                } else {
                    error "clock_preroute: [$net getName]: a junction is followed by [lindex $next 0]"
                }
                incr k
            }
            POINT {
                set id [$e addPoint [lindex $item 1] [lindex $item 2]]
                if {$id != [lindex $item 3]} { error "clock_preroute: [$net getName]: point id $id, was [lindex $item 3]" }
            }
            POINT_EXT {
                set id [$e addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3]]
                if {$id != [lindex $item 4]} { error "clock_preroute: [$net getName]: point id $id, was [lindex $item 4]" }
            }
            VIA {
                set id [$e addVia [lindex $item 1]]
                if {$id != [lindex $item 2]} { error "clock_preroute: [$net getName]: via id $id, was [lindex $item 2]" }
            }
            TECH_VIA {
                set id [$e addTechVia [lindex $item 1]]
                if {$id != [lindex $item 2]} { error "clock_preroute: [$net getName]: via id $id, was [lindex $item 2]" }
            }
            RECT { $e addRect {*}[lrange $item 1 4] }
            ITERM { $e addITerm [lindex $item 1] }
            BTERM { $e addBTerm [lindex $item 1] }
        }
    }
    $e end
    set wire [$net getWire]
    set n [$wire length]
    set ops1 {}
    set data1 {}
    for {set i 0} {$i < $n} {incr i} {
        lappend ops1 [$wire getOpcode $i]
        lappend data1 [$wire getData $i]
    }
    if {$data0 ne $data1 || [llength $ops0] != [llength $ops1]} {
        error "clock_preroute: [$net getName]: the new encoding differs in its data ([llength $data0] -> [llength $data1] entries)"
    }
    foreach a $ops0 b $ops1 {
        if {$a != $b && ($a & 31) != ($b & 31)} {
            error "clock_preroute: [$net getName]: opcode $a became $b"
        }
    }
    return 1
}

# Wires of NETS typed FIXED; returns {net crc fixed} for each net with a wire.
proc clock_preroute::fix_wires {nets} {
    set start [clock milliseconds]
    set state {}
    set left 0
    foreach net $nets {
        if {[$net getWire] eq "NULL"} continue
        set crc [wire_crc $net]
        set fixed [retype $net FIXED]
        if {!$fixed} { incr left }
        lappend state [list $net $crc $fixed]
    }
    puts "clock_preroute: [expr {[llength $state] - $left}] other nets' wires typed FIXED, $left left as they were\
        (an operation not re-encoded), [expr {[clock milliseconds] - $start}] ms"
    return $state
}

# Wires typed ROUTED again; returns the names of the nets whose wires the router changed.
variable clock_preroute::changed_nets {}
proc clock_preroute::unfix_wires {state} {
    set start [clock milliseconds]
    set changed {}
    set changed_fixed 0
    foreach item $state {
        lassign $item net crc fixed
        if {$fixed && [$net getWire] ne "NULL"} {
            retype $net ROUTED
        }
        if {[wire_crc $net] ne $crc} {
            lappend changed [$net getName]
            if {$fixed} { incr changed_fixed }
        }
    }
    puts "clock_preroute: wires typed ROUTED again, [expr {[clock milliseconds] - $start}] ms;\
        the router changed [llength $changed] of [llength $state] other nets ($changed_fixed of them fixed)[expr {[llength $changed] ? ": [lrange $changed 0 9]" : ""}]"
    return $changed
}

# One pass: routes NETS alone with detailed_route ARGS.
proc clock_preroute::pass {name nets report args} {
    set block [ord::get_db_block]
    set routing [dict create]
    foreach net $nets {
        dict set routing [$net getName] 1
    }
    set others {}
    foreach net [$block getNets] {
        if {![dict exists $routing [$net getName]] && ![$net isSpecial]} {
            lappend others $net
        }
    }
    set saved [set_aside $others]
    set fixed [fix_wires $others]
    set obstructions {}
    if {$name eq "trunk"} {
        set obstructions [trunk_blockages $nets]
    } elseif {$name eq "trunklocal"} {
        set obstructions [local_blockages $nets]
    } elseif {$name eq "leaflocal"} {
        # No pin windows: a leaf net may not reach M5 even at its pins.
        set obstructions [local_blockages $nets {M5} 0]
    }
    puts "clock_preroute: $name pass, [llength $nets] nets routed alone"
    set failed [catch {detailed_route -output_drc $report {*}$args} message]
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    variable changed_nets
    set changed_nets [unfix_wires $fixed]
    give_back $saved
    if {$failed} {
        error "clock_preroute: the $name pass of detailed_route stopped: $message"
    }
    set unrouted {}
    foreach net $nets {
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted]} {
        error "clock_preroute: [llength $unrouted] nets have no wire after the $name pass: [lrange $unrouted 0 4]"
    }
    variable marked
    set marked [dict merge $marked [marker_nets $report]]
}

# Trunk nets among NETS with a wire or via pad below M5 that lies farther than access_reach from
# every pin of the net, and leaf nets with one above M4.
proc clock_preroute::layer_misses {nets} {
    variable access_reach
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set reach [$block micronsToDbu $access_reach]
    set trunk_bottom [[$tech findLayer M5] getRoutingLevel]
    set leaf_top [[$tech findLayer M4] getRoutingLevel]
    set misses {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set leaf [is_leaf $net]
        set boxes [pin_boxes $net]
        foreach {layer box} [wire_boxes $wire] {
            set level [[$tech findLayer $layer] getRoutingLevel]
            if {$level == 0} continue
            if {$leaf} {
                if {$level > $leaf_top} {
                    lappend misses $net
                    break
                }
                continue
            }
            if {$level >= $trunk_bottom} continue
            lassign $box x0 y0 x1 y1
            set near 0
            foreach pin $boxes {
                lassign $pin px0 py0 px1 py1
                if {max($px0 - $x0, $x1 - $px1, $py0 - $y0, $y1 - $py1, 0) <= $reach} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                lappend misses $net
                break
            }
        }
    }
    return $misses
}

# The design's routing layers, signal and clock, as set_routing_layers arguments.
proc clock_preroute::layer_name {level} {
    return [[[ord::get_db_tech] findRoutingLayer $level] getName]
}

proc clock_preroute::routing_layers {} {
    set block [ord::get_db_block]
    return [list -signal [layer_name [$block getMinRoutingLayer]]-[layer_name [$block getMaxRoutingLayer]] \
        -clock [layer_name [$block getMinLayerForClock]]-[layer_name [$block getMaxLayerForClock]]]
}

proc clock_preroute_route {nets report_stem args} {
    variable ::clock_preroute::leaf_layers
    set trunks {}
    set leaves {}
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            error "clock_preroute: [$net getName] is routed already"
        }
        if {[clock_preroute::is_leaf $net]} {
            lappend leaves $net
        } else {
            lappend trunks $net
        }
    }
    set ::clock_preroute::marked {}
    if {[llength $trunks]} {
        clock_preroute::pass trunk $trunks ${report_stem}_trunk.rpt {*}$args
        for {set round 1} {$round <= $::clock_preroute::repair_passes} {incr round} {
            set misses [clock_preroute::layer_misses $trunks]
            puts "clock_preroute: [llength $misses] trunk nets off their layers after trunk pass $round[expr {[llength $misses] ? ": [lmap net [lrange $misses 0 9] {$net getName}]" : ""}]"
            if {![llength $misses]} break
            foreach net $misses {
                odb::dbWire_destroy [$net getWire]
            }
            clock_preroute::pass trunk $misses ${report_stem}_trunk$round.rpt {*}$args
        }
        if {[llength $misses]} {
            set misses [clock_preroute::layer_misses $trunks]
            puts "clock_preroute: [llength $misses] trunk nets off their layers after the last trunk pass"
        }
    }
    if {[llength $leaves]} {
        set layers [clock_preroute::routing_layers]
        set_routing_layers -signal $leaf_layers -clock $leaf_layers
        set failed [catch {clock_preroute::pass leaf $leaves ${report_stem}_leaf.rpt {*}$args} message]
        set_routing_layers {*}$layers
        puts "clock_preroute: routing layers back at $layers"
        if {$failed} {
            error $message
        }
    }
}

proc clock_preroute_keep {} {
    set keep {}
    set open {}
    foreach net [clock_preroute::clock_nets] {
        if {[$net getWire] eq "NULL"} continue
        if {[dict exists $::clock_preroute::marked [$net getName]]} {
            lappend open [$net getName]
        } else {
            lappend keep $net
        }
    }
    set ::clock_preroute::saved_clock [clock_preroute::set_aside $keep]
    puts "clock_preroute: [llength $keep] clock nets kept while the signal nets are routed,\
        [llength $open] left to the router (in DRC markers of the clock passes)[expr {[llength $open] ? ": [lrange $open 0 9]" : ""}]"
}

proc clock_preroute_restore {} {
    set count [clock_preroute::give_back $::clock_preroute::saved_clock]
    puts "clock_preroute: $count guides given back to [expr {[llength $::clock_preroute::saved_clock] / 2}] clock nets"
    set ::clock_preroute::saved_clock {}
}

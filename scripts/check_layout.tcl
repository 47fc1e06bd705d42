# Usage: CHECK_DB=6_final.odb CHECK_SPEF=6_final.spef FLOW_VARS=vars.tcl CHECK_SUMMARY=summary.txt \
#            openroad -no_init -threads 2 -exit scripts/check_layout.tcl

set script [file normalize [info script]]
set failures 0
set checks {clock_layers clock_skew clock_slew slvt_share outline utilization}
set failed [dict create]
set figures [dict create]
proc fail {key message} {
    puts "FAIL: $key: $message"
    incr ::failures
    dict set ::failed $key 1
}
proc pass {key message} {
    puts "ok: $key: $message"
}

# TARGETS
set die_outline {0 0 346.14 174.15}
set core_outline {1.08 1.08 345.06 173.07}
# The specification's utilization is a 53% starting figure; the frozen outline holds the
# unturned cell table and so stands well below it. The check judges the figure against 53% and
# fails below it; the miss is listed in signoff/pending with its cause.
set target_utilization 53.0
set max_slvt_pct 25.0
set max_skew 80.0
set trunk_bottom_layer M5
set leaf_top_layer M4
set corners {slow fast}
# Clock slew is judged at every corner that sign-off times, in both modes.
set slew_corners {slow typical fast}
set slew_modes {func shift}
# A trunk wire below the trunk layers counts as pin access when it lies wholly within this
# distance of a pin of its own net. The router drops from M5 to an M1 pin through M2 to M4 and
# often jogs on them to clear neighbouring pins. In the first routed run of variant base, 97% of
# the trunk shapes below M5 lay within 0.5 um of a pin and 99% within 1 um, and the other 69
# lay up to 37 um from any pin.
set access_reach 1.0

# CLOCK TREE
# Walks from the given nets through buffers, inverters, clock gates and the clock muxes. Each
# net is classed by what it drives: trunk (other tree cells), leaf (register clock pins),
# mixed (both) or unloaded. A tree cell without a connected output is a dummy load and does
# not make its net a trunk. Any other load stops the walk, because the net could not be classed.
proc clock_walk {block start_nets} {
    set nets [dict create]
    set sinks {}
    set pending [lmap net $start_nets {list $net 0}]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net inverted
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        set drives_tree 0
        set drives_registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([[$inst getMaster] isBlock] && $pin eq "clk") || ([regexp {^(DFF|SDF)} $master] && $pin eq "CLK")} {
                lappend sinks [list $iterm $inverted]
                set drives_registers 1
                continue
            }
            set tree_cell [expr {[regexp {^(BUF|HB|INV|CKINV)} $master]
                || ([regexp {^ICG} $master] && $pin eq "CLK")
                || ([string match u_*_clock_mux.u_mux [$inst getName]] && $pin in {A1 B1})}]
            if {!$tree_cell} {
                error "clock net [$net getName] reaches [$inst getName]/$pin ($master)"
            }
            set outputs {}
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend outputs [$output getNet]
                }
            }
            if {![llength $outputs]} {
                continue
            }
            set drives_tree 1
            set flip [regexp {^(INV|CKINV)} $master]
            foreach output $outputs {
                lappend pending [list $output [expr {$inverted ^ $flip}]]
            }
        }
        if {$drives_tree && $drives_registers} {
            dict set nets [$net getName] [list $net mixed]
        } elseif {$drives_tree} {
            dict set nets [$net getName] [list $net trunk]
        } elseif {$drives_registers} {
            dict set nets [$net getName] [list $net leaf]
        } else {
            dict set nets [$net getName] [list $net unloaded]
        }
    }
    return [list $nets $sinks]
}

proc domain_sinks {block clock} {
    set mux [$block findInst [dict get {core_clk u_core_clock_mux.u_mux dsp_clk u_dsp_clock_mux.u_mux} $clock]]
    if {$mux eq "NULL" || [$mux findITerm Y] eq "NULL" || [[$mux findITerm Y] getNet] eq "NULL"} {
        error "no clock mux output for $clock"
    }
    return [lindex [clock_walk $block [list [[$mux findITerm Y] getNet]]] 1]
}

proc lib_files {corner} {
    set names [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
    set files {}
    foreach name [list $names ADDITIONAL_LIBS] {
        if {![info exists ::env($name)] || ![llength $::env($name)]} {
            error "$name is not set"
        }
        lappend files {*}$::env($name)
    }
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach file $files {
        if {![file readable $file]} {
            error "liberty file $file is not readable"
        }
        if {![string match *fakeram* $file] && ![string match *_${tag}_* [file tail $file]]} {
            error "liberty file $file is not an $tag file"
        }
    }
    foreach vt {LVT RVT SLVT} {
        if {![llength [lsearch -all -glob $files *_${vt}_${tag}_*]]} {
            error "no $vt $tag liberty file for the $corner corner"
        }
    }
    foreach macro {fakeram7_2048x39 fakeram_256x64} {
        if {[lsearch -glob $files */$macro.lib] < 0} {
            error "no liberty file for $macro"
        }
    }
    return $files
}

# The SDC's transition limit on clock paths (set_max_transition VALUE -clock_path), in ps.
proc clock_path_limit {sdc} {
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    set limits [regexp -all -inline -line {^\s*set_max_transition\s+(\S+)\s+-clock_path\s} $text]
    if {[llength $limits] != 2 || ![string is double -strict [lindex $limits 1]] || [lindex $limits 1] <= 0} {
        error "$sdc sets no single clock-path transition limit"
    }
    return [lindex $limits 1]
}

# CORNER SESSIONS
# Each corner is timed in a session of its own, so that it gets its own derates from the SDC.
# A skew session (CHECK_CORNER alone; func mode) prints one line per clock: corner, clock, sink
# count, then the earliest and the latest arrival with their pins. A slew session (CHECK_CORNER
# and CHECK_SLEW_MODE) prints the slew of every pin of the clock tree against the mode's SDC.
if {[info exists ::env(CHECK_CORNER)]} {
    set corner $::env(CHECK_CORNER)
    set mode [expr {[info exists ::env(CHECK_SLEW_MODE)] ? $::env(CHECK_SLEW_MODE) : "func"}]
    if {$mode ni {func shift}} {
        error "CHECK_SLEW_MODE is $mode, not func or shift"
    }
    source $::env(FLOW_VARS)
    foreach file [lib_files $corner] {
        read_liberty $file
    }
    read_db $::env(CHECK_DB)
    set block [ord::get_db_block]

    set ::env(SIGNOFF_ROLE) $corner
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]

    # Every clock net must have its parasitics in the SPEF. Other drivers may lack them, such
    # as the dummy loads' outputs and unused macro outputs.
    if {[info exists ::env(CHECK_SPEF)]} {
        read_spef $::env(CHECK_SPEF)
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set report [split [sta::redirect_string_end] "\n"]
        if {[llength [lsearch -all -regexp $report {^Found \d+ (partially )?unannotated drivers}]] != 2} {
            error "report_parasitic_annotation gave no driver counts"
        }
        set bare [lmap line $report {expr {[string match " *" $line] ? [string trim $line] : [continue]}}]
        set starts [lmap port {core_clk dsp_clk scan_clk} {[$block findBTerm $port] getNet}]
        set missing {}
        dict for {name item} [lindex [clock_walk $block $starts] 0] {
            set net [lindex $item 0]
            set drivers [lmap bterm [$net getBTerms] {$bterm getName}]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                    lappend drivers [expr {$pin eq "NULL" ? "" : [get_full_name $pin]}]
                }
            }
            foreach driver $drivers {
                if {$driver eq "" || $driver in $bare} {
                    lappend missing $name
                }
            }
        }
        if {[llength $missing]} {
            error "[llength $missing] clock nets lack parasitics in the SPEF, for example [lrange $missing 0 4]"
        }
    } else {
        source $::env(SET_RC_TCL)
        estimate_parasitics -placement
    }

    # CLOCK SLEW
    # Every pin of the tree from the three clock ports (tree cells' inputs and outputs, clock
    # gates, the muxes, register and macro clock pins) against the SDC's clock-path limit: the
    # larger of the rising and falling late slew. One line per session, then one per pin over.
    if {[info exists ::env(CHECK_SLEW_MODE)]} {
        set limit [clock_path_limit constraints/$mode.sdc]
        set starts [lmap port {core_clk dsp_clk scan_clk} {[$block findBTerm $port] getNet}]
        set pins [dict create]
        dict for {name item} [lindex [clock_walk $block $starts] 0] {
            set net [lindex $item 0]
            foreach iterm [$net getITerms] {
                set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                set pin [sta::find_pin $pin_name]
                if {$pin eq "NULL" || $pin eq ""} {
                    error "clock pin $pin_name unknown to the timer"
                }
                dict set pins [get_full_name $pin] $pin
            }
        }
        set worst ""
        set over {}
        dict for {name pin} $pins {
            set slew ""
            foreach edge {rise fall} {
                set value [sta::pin_property $pin slew_max_$edge]
                if {![string is double -strict $value] || $value < 0 || $value > 1e6} {
                    error "no $edge slew at $name ($value)"
                }
                if {$slew eq "" || $value > $slew} {
                    set slew $value
                }
            }
            if {$worst eq "" || $slew > [lindex $worst 0]} {
                set worst [list $slew $name]
            }
            if {$slew > $limit} {
                lappend over [list $slew $name]
            }
        }
        if {$worst eq ""} {
            error "no clock pins found"
        }
        puts [list slew $corner $mode $limit [dict size $pins] [llength $over] {*}$worst]
        foreach item [lsort -real -decreasing -index 0 $over] {
            puts [list over $corner $mode {*}$item]
        }
        exit 0
    }

    # The spread is taken over late arrivals, with the corner's derates, at each register's
    # active edge less the time of the clock edge that launched it. The registers found by the
    # walk must be exactly those that STA clocks.
    foreach clock {core_clk dsp_clk} {
        set sta_clock [sta::find_clock $clock]
        if {$sta_clock eq "NULL"} {
            error "SDC defines no clock $clock"
        }
        set sinks [domain_sinks $block $clock]
        set walked [lsort [lmap sink $sinks {
            set iterm [lindex $sink 0]
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            expr {$pin eq "NULL" ? [continue] : [get_full_name $pin]}
        }]]
        set timed [lsort [lmap pin [all_registers -clock_pins -clock [get_clocks $clock]] {get_full_name $pin}]]
        if {![llength $walked] || [llength $walked] != [llength $sinks] || $walked ne $timed} {
            error "$clock reaches [llength $sinks] register clock pins through the tree, STA clocks [llength $timed]"
        }

        set earliest {}
        set latest {}
        foreach sink $sinks {
            lassign $sink iterm inverted
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(DFFL|SDFL)} $master]} {
                set edge fall
            } elseif {[[$inst getMaster] isBlock] || [regexp {^(DFFH|SDFH|DFFASRH)} $master]} {
                set edge rise
            } else {
                error "active clock edge of $master unknown"
            }
            set source_edge [expr {$inverted ? [dict get {rise fall fall rise} $edge] : $edge}]
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            set name [get_full_name $pin]
            set arrival [sta::pin_property $pin arrival_max_$edge]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                error "no $clock arrival at $name ($arrival)"
            }
            set latency [expr {$arrival - [sta::time_sta_ui [$sta_clock time $source_edge]]}]
            if {$earliest eq "" || $latency < [lindex $earliest 0]} {
                set earliest [list $latency $name]
            }
            if {$latest eq "" || $latency > [lindex $latest 0]} {
                set latest [list $latency $name]
            }
        }
        puts [list arrival $corner $clock [llength $sinks] {*}$earliest {*}$latest]
    }
    exit 0
}

# INPUTS
if {![info exists ::env(CHECK_SUMMARY)] || $::env(CHECK_SUMMARY) eq ""} {
    puts "FAIL: CHECK_SUMMARY is not set"
    exit 1
}
proc write_summary {} {
    set handle [open $::env(CHECK_SUMMARY) w]
    foreach key $::checks {
        set figure [expr {[dict exists $::figures $key] ? [dict get $::figures $key] : "not measured"}]
        set verdict [expr {[dict exists $::failed $key] || ![dict exists $::figures $key] ? "fail" : "pass"}]
        puts $handle "$key $verdict $figure"
    }
    close $handle
}
set missing {}
foreach name {CHECK_DB FLOW_VARS} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        lappend missing $name
    }
}
if {[info exists ::env(CHECK_SPEF)]} {
    if {![file readable $::env(CHECK_SPEF)]} {
        lappend missing CHECK_SPEF
    }
} elseif {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) eq "placement"} {
    # Development on a database without a SPEF: the figures are shown, and the check still fails.
    fail clock_skew "no SPEF, skew from placement estimates only"
} else {
    lappend missing CHECK_SPEF
}
if {[llength $missing]} {
    foreach key $checks {
        fail $key "not checked, [join $missing {, }] not set or not readable"
    }
    write_summary
    exit 1
}
source $::env(FLOW_VARS)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# CLOCK LAYERS
# A wire decodes into runs between points on one layer and into patches. Each is returned as
# {layer x0 y0 x1 y1 length} in database units, a patch with no length. Runs are centre lines.
set opcodes [dict create]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set opcodes [set ::odb::dbWireDecoder_$name] $name
}

proc wire_shapes {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    set layer ""
    set point {}
    while {1} {
        set opcode [$decoder next]
        if {![dict exists $::opcodes $opcode]} {
            error "unknown wire opcode $opcode"
        }
        switch -- [dict get $::opcodes $opcode] {
            PATH - JUNCTION - SHORT - VWIRE {
                set layer [$decoder getLayer]
                set point {}
            }
            POINT - POINT_EXT {
                set next [lrange [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
                if {[llength $point] && $next ne $point} {
                    lassign $point x0 y0
                    lassign $next x1 y1
                    lappend shapes [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                        [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
                }
                set point $next
            }
            VIA - TECH_VIA {
                set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                set bottom [$via getBottomLayer]
                set top [$via getTopLayer]
                set layer [expr {[$layer getName] eq [$bottom getName] ? $top : $bottom}]
            }
            RECT {
                # The patch's offsets can't be read through the Tcl API, so the patch is taken at
                # the point it hangs on.
                lassign $point x y
                lappend shapes [list $layer $x $y $x $y 0]
            }
            END_DECODE {
                break
            }
        }
    }
    return $shapes
}

proc pin_boxes {net} {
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

# How far a shape reaches out of the nearest pin box of its net.
proc pin_distance {shape boxes} {
    lassign $shape layer x0 y0 x1 y1
    set best ""
    foreach box $boxes {
        lassign $box px0 py0 px1 py1
        set dx [expr {max(0, $px0 - $x0, $x1 - $px1)}]
        set dy [expr {max(0, $py0 - $y0, $y1 - $py1)}]
        set distance [expr {max($dx, $dy)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

proc check_clock_layers {} {
    set block $::block
    set tech $::tech
    set starts {}
    foreach port {core_clk dsp_clk scan_clk} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail clock_layers "clock port $port is missing or unconnected"
            return
        }
        lappend starts [$bterm getNet]
    }
    set nets [lindex [clock_walk $block $starts] 0]

    set bottom [[$tech findLayer $::trunk_bottom_layer] getRoutingLevel]
    set top [[$tech findLayer $::leaf_top_layer] getRoutingLevel]
    set reach [ord::microns_to_dbu $::access_reach]
    set count [dict create trunk 0 leaf 0 mixed 0 unloaded 0]
    set lengths [dict create]
    set unrouted {}
    set unclassed {}
    set misses {}
    set access_count 0
    set farthest_access 0
    set longest_access 0
    dict for {name item} $nets {
        lassign $item net class
        dict incr count $class
        if {$class eq "unloaded"} {
            lappend unclassed "$name (no tree cell or register)"
            continue
        }
        # A net that drives tree cells and register pins is neither a trunk nor a leaf, and no
        # layer range fits both.
        if {$class eq "mixed"} {
            lappend unclassed "$name (tree cells and registers)"
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend unrouted $name
            continue
        }
        set boxes [pin_boxes $net]
        foreach shape [wire_shapes $wire] {
            lassign $shape layer x0 y0 x1 y1 length
            set level [$layer getRoutingLevel]
            set part $class
            if {$class eq "leaf" && $level > $top} {
                lappend misses [format "%s (leaf) on %s at %.2f %.2f, %.2f um" $name [$layer getName] \
                    [um $x0] [um $y0] [um $length]]
            }
            if {$class eq "trunk" && $level < $bottom} {
                set distance [pin_distance $shape $boxes]
                if {$distance ne "" && $distance <= $reach} {
                    set part access
                    incr access_count
                    set farthest_access [expr {max($farthest_access, $distance)}]
                    set longest_access [expr {max($longest_access, $length)}]
                } else {
                    lappend misses [format "%s (trunk) on %s at %.2f %.2f, %.2f um" $name [$layer getName] \
                        [um $x0] [um $y0] [um $length]]
                }
            }
            dict set lengths $part [$layer getName] \
                [expr {[um $length] + ([dict exists $lengths $part [$layer getName]] ? [dict get $lengths $part [$layer getName]] : 0)}]
        }
    }
    set summary "[dict get $count trunk] trunk and [dict get $count leaf] leaf nets"
    set listing [file rootname $::env(CHECK_SUMMARY)]_clock_layers.txt
    set handle [open $listing w]
    puts $handle [join $misses "\n"]
    close $handle
    if {[llength $misses]} {
        fail clock_layers "[llength $misses] clock wires off their layers (listed in $listing), for example [join [lrange $misses 0 4] {; }]"
    } elseif {![llength $unrouted]} {
        pass clock_layers "$summary: trunks on $::trunk_bottom_layer and above, leaves on $::leaf_top_layer and below"
    }
    if {[llength $unclassed]} {
        fail clock_layers "[llength $unclassed] clock nets are neither trunk nor leaf: [join [lrange $unclassed 0 4] {, }]"
    }
    if {[llength $unrouted]} {
        fail clock_layers "[llength $unrouted] clock nets have no routed wire, for example [lrange $unrouted 0 4]"
    }
    set outside {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && ![dict exists $nets [$net getName]]} {
            lappend outside [$net getName]
        }
    }
    if {[llength $outside]} {
        fail clock_layers "[llength $outside] clock nets not reached from the clock ports, for example [lrange $outside 0 4]"
    }
    foreach part {trunk access leaf mixed} {
        set layers {}
        foreach layer [lsort -dictionary [expr {[dict exists $lengths $part] ? [dict keys [dict get $lengths $part]] : {}}]] {
            lappend layers [format "%s %.1f" $layer [dict get $lengths $part $layer]]
        }
        puts [format "  %-6s wire by layer (um): %s" $part [expr {[llength $layers] ? [join $layers {, }] : "none"}]]
    }
    puts [format "  %d access wires within %.2f um of a pin: longest %.3f um, farthest out %.3f um" \
        $access_count $::access_reach [um $longest_access] [um $farthest_access]]
    dict set ::figures clock_layers \
        "$summary, [llength $misses] wires off layer, [llength $unclassed] unclassed, [llength $unrouted] unrouted"
}

# CLOCK SKEW
# report_clock_skew is not used. It pairs a late launch with an early capture, adds the setup
# uncertainty and takes clock gate pins as captures, so it reads far above the spread of
# arrivals at the registers. report_clock_latency also sets the early minimum against the late
# maximum.
proc check_clock_skew {} {
    set session [auto_execok openroad]
    if {$session eq ""} {
        fail clock_skew "openroad not found for the corner sessions"
        return
    }
    set worst ""
    foreach corner $::corners {
        lib_files $corner
        set log [file rootname $::env(CHECK_SUMMARY)]_$corner.log
        set ::env(CHECK_CORNER) $corner
        set status [catch {exec {*}$session -no_init -threads [ord::thread_count] -exit $::script >$log 2>@1} message]
        unset ::env(CHECK_CORNER)
        set handle [open $log]
        set lines [split [read $handle] "\n"]
        close $handle
        if {$status} {
            fail clock_skew "$corner session failed: [lindex [lsearch -all -inline -regexp $lines {Error|ERROR}] 0] (see $log)"
            continue
        }
        foreach clock {core_clk dsp_clk} {
            set line [lsearch -inline -glob $lines "arrival $corner $clock *"]
            if {$line eq "" || ![string is list $line] || [llength $line] != 8} {
                fail clock_skew "$corner session gave no $clock arrivals (see $log)"
                continue
            }
            lassign $line - - - count early early_pin late late_pin
            set skew [expr {$late - $early}]
            set text [format "%s %s skew %.1f ps over %d register clock pins, %.1f ps at %s to %.1f ps at %s" \
                $clock $corner $skew $count $early $early_pin $late $late_pin]
            if {$skew > $::max_skew} {
                fail clock_skew "$text, above $::max_skew ps"
            } else {
                pass clock_skew $text
            }
            if {$worst eq "" || $skew > [lindex $worst 0]} {
                set worst [list $skew $clock $corner]
            }
        }
    }
    if {$worst ne ""} {
        set source [expr {[info exists ::env(CHECK_SPEF)] ? "SPEF" : "placement estimate"}]
        dict set ::figures clock_skew [format "worst %.1f ps (%s %s, %s)" {*}$worst $source]
    }
}

# CLOCK SLEW
# The SDC limits the transition on clock paths (75 ps) apart from data paths. Each corner and
# mode is timed in a session of its own on the same SPEF.
proc check_clock_slew {} {
    set session [auto_execok openroad]
    if {$session eq ""} {
        fail clock_slew "openroad not found for the corner sessions"
        return
    }
    set worst ""
    set sessions 0
    foreach corner $::slew_corners {
        lib_files $corner
        foreach mode $::slew_modes {
            set log [file rootname $::env(CHECK_SUMMARY)]_slew_${corner}_$mode.log
            set ::env(CHECK_CORNER) $corner
            set ::env(CHECK_SLEW_MODE) $mode
            set status [catch {exec {*}$session -no_init -threads [ord::thread_count] -exit $::script >$log 2>@1} message]
            unset ::env(CHECK_CORNER) ::env(CHECK_SLEW_MODE)
            set handle [open $log]
            set lines [split [read $handle] "\n"]
            close $handle
            if {$status} {
                fail clock_slew "$corner $mode session failed: [lindex [lsearch -all -inline -regexp $lines {Error|ERROR}] 0] (see $log)"
                continue
            }
            set line [lsearch -inline -glob $lines "slew $corner $mode *"]
            if {$line eq "" || ![string is list $line] || [llength $line] != 8} {
                fail clock_slew "$corner $mode session gave no slew line (see $log)"
                continue
            }
            lassign $line - - - limit count over slew pin
            set listed [lsearch -all -inline -glob $lines "over $corner $mode *"]
            if {[llength $listed] != $over} {
                fail clock_slew "$corner $mode session counted $over pins over but listed [llength $listed] (see $log)"
                continue
            }
            incr sessions
            set text [format "%s %s: worst %.2f ps at %s over %d clock pins (limit %s ps)" $corner $mode $slew $pin $count $limit]
            if {$over} {
                set pins [join [lmap item [lrange $listed 0 3] {format "%s %.2f ps" [lindex $item 4] [lindex $item 3]}] ", "]
                fail clock_slew "$text; $over pins over: $pins"
            } else {
                pass clock_slew $text
            }
            if {$worst eq "" || $slew > [lindex $worst 0]} {
                set worst [list $slew $pin $corner $mode $limit]
            }
        }
    }
    if {$worst ne "" && $sessions == [llength $::slew_corners] * [llength $::slew_modes]} {
        set source [expr {[info exists ::env(CHECK_SPEF)] ? "SPEF" : "placement estimate"}]
        dict set ::figures clock_slew [format "worst %.2f ps at %s (%s %s, limit %s ps, %s)" {*}$worst $source]
    }
}

# VT MIX
proc check_slvt_share {} {
    set count [dict create L 0 R 0 SL 0]
    set logic 0
    set unknown {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
            continue
        }
        if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            lappend unknown [$master getName]
            continue
        }
        dict incr count $vt
        incr logic
    }
    if {[llength $unknown]} {
        fail slvt_share "[llength $unknown] logic cells without a Vt tag, for example [lrange [lsort -unique $unknown] 0 4]"
        return
    }
    if {!$logic} {
        fail slvt_share "no logic cells"
        return
    }
    set mix [join [lmap vt {L R SL} {format "%s %d (%.1f%%)" $vt [dict get $count $vt] [expr {100.0 * [dict get $count $vt] / $logic}]}] ", "]
    set share [expr {100.0 * [dict get $count SL] / $logic}]
    if {$share > $::max_slvt_pct} {
        fail slvt_share [format "SLVT is %.1f%% of %d logic cells, above %.0f%%: %s" $share $logic $::max_slvt_pct $mix]
    } else {
        pass slvt_share [format "SLVT is %.1f%% of %d logic cells: %s" $share $logic $mix]
    }
    dict set ::figures slvt_share [format "%.1f%% of %d" $share $logic]
}

# OUTLINE
proc check_outline {} {
    set core [$::block getCoreArea]
    set die [$::block getDieArea]
    foreach {what box expected} [list die $die $::die_outline core $core $::core_outline] {
        set actual [lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [um $dbu]}]
        if {$actual ne [lmap value $expected {format %.3f $value}]} {
            fail outline "$what outline is $actual, not $expected"
        } else {
            pass outline "$what outline $actual"
        }
    }
    dict set ::figures outline [format "die %s, core %s" \
        [join [lmap dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {format %.2f [um $dbu]}] ,] \
        [join [lmap dbu [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {format %.2f [um $dbu]}] ,]]
}

# UTILIZATION
# Spacer cells are left out of the cell area: the fillers, and the decaps that the fill step places.
proc check_utilization {} {
    set core [$::block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set text [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
        $utilization $cell_area $macro_area $core_area]
    if {$utilization < $::target_utilization} {
        fail utilization "$text, below the $::target_utilization% starting figure"
    } else {
        pass utilization $text
    }
    dict set ::figures utilization [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
        $utilization $cell_area $macro_area $core_area]
}

foreach key $checks {
    if {[catch {check_$key} message]} {
        fail $key "not decided: $message"
    }
}
write_summary
if {$failures} {
    puts "check_layout: $failures failures"
    exit 1
}
puts "check_layout: all checks passed"

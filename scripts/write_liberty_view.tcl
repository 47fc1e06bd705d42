# Usage: VIEWS_CORNER=slow|fast VIEWS_DB=6_final.odb VIEWS_SPEF=SS.spef FLOW_VARS=vars.tcl VIEWS_DIR=DIR \
#            openroad -no_init -threads 2 -exit scripts/write_liberty_view.tcl
# Run from the project's root, since the SDC sources constraints/derate.tcl.

foreach name {VIEWS_CORNER VIEWS_DB VIEWS_SPEF FLOW_VARS VIEWS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "write_liberty_view: $name is not set"
    }
}
set corner $::env(VIEWS_CORNER)
if {$corner ni {slow fast}} {
    error "write_liberty_view: VIEWS_CORNER is $corner, not slow or fast"
}
set tag [dict get {slow SS fast FF} $corner]
set out $::env(VIEWS_DIR)
set work $out/liberty_$tag
file mkdir $work

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc write_text {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# LIBRARIES AND DATABASE
source $::env(FLOW_VARS)
set libs [concat $::env([dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]) $::env(ADDITIONAL_LIBS)]
foreach lib $libs {
    if {![string match *fakeram* $lib] && ![string match *_${tag}_* [file tail $lib]]} {
        error "write_liberty_view: $lib is not an $tag library"
    }
    read_liberty $lib
}
read_db $::env(VIEWS_DB)

# INPUT TRANSITIONS
# The block is first timed as signed off, with the chip's driving cells, to take the transition
# that each input gets from its driver.
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)
worst_slack -max
set transitions {}
foreach port [all_inputs] {
    set pin [sta::get_port_pin $port]
    foreach side {max min} {
        foreach edge {rise fall} {
            set slew [sta::pin_property $pin slew_${side}_$edge]
            if {![string is double -strict $slew]} {
                error "write_liberty_view: no $side $edge transition at [get_full_name $port]"
            }
            lappend transitions [list [get_full_name $port] -$side -$edge $slew]
        }
    }
}

sta::clear_sta
if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
}

# VIEW SDC
# write_timing_model counts an input's driving cell into every arc from it, and the chip counts
# it again through its own driver on the pin: on rel2_eco2 a view written with the data drivers
# kept read hold at det_data[1] 12.8 ps better than the block, and the clock port's driver adds
# to every arc. The model also leaves out the output loads, while the delays put in through the
# SDF would keep them. The view is therefore written from a copy of func.sdc without its driving
# cells and output loads, and each input gets the transition of its driver instead.
set sdc [read_text constraints/func.sdc]
foreach line {
    {set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]}
    {set_load 5 [all_outputs]}
} {
    if {[regsub -all -line "^[string map {[ \\[ ] \\]} $line]\$" $sdc "" sdc] != 1} {
        error "write_liberty_view: constraints/func.sdc has not exactly one line '$line'"
    }
}
if {[regexp -line {^\s*(set_driving_cell|set_drive|set_input_transition|set_load)\M} $sdc]} {
    error "write_liberty_view: constraints/func.sdc has another driver or load"
}
set view_sdc $work/func_view.sdc
write_text $view_sdc "# constraints/func.sdc without driving cells and output loads, for make views.\n$sdc"

# DERATES
# write_timing_model times the block without the SDC's derates, so their factors are recorded
# as the SDC sets them and put into the delays through an SDF (scripts/bake_derates.py). The
# command is wrapped where it is defined, and its global import points at the wrapper.
set derates {}
set derate_command [namespace origin set_timing_derate]
rename $derate_command ${derate_command}_unrecorded
proc $derate_command {args} {
    lappend ::derates $args
    uplevel 1 [list [namespace origin set_timing_derate]_unrecorded {*}$args]
}
if {$derate_command ne "::set_timing_derate"} {
    rename ::set_timing_derate {}
    interp alias {} ::set_timing_derate {} $derate_command
}
read_sdc $view_sdc
rename $derate_command {}
rename ${derate_command}_unrecorded $derate_command
if {![llength $derates]} {
    error "write_liberty_view: the SDC set no derate"
}
foreach transition $transitions {
    lassign $transition port side edge slew
    set_input_transition $side $edge $slew [get_ports $port]
}
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

set factors [dict create cell {early {data 1.0 clock 1.0} late {data 1.0 clock 1.0}} net {early 1.0 late 1.0} lib_cells {}]
foreach call $derates {
    set sides {}
    set kinds {}
    set paths {}
    set values {}
    foreach word $call {
        switch -- $word {
            -early - -late           { lappend sides [string range $word 1 end] }
            -cell_delay - -net_delay { lappend kinds [string range $word 1 end] }
            -clock - -data           { lappend paths [string range $word 1 end] }
            default {
                if {[string match -* $word]} {
                    error "write_liberty_view: set_timing_derate $call: $word cannot be put into the SDF"
                }
                lappend values $word
            }
        }
    }
    if {![llength $sides]} { set sides {early late} }
    if {![llength $kinds]} { set kinds {cell_delay net_delay} }
    if {![llength $paths]} { set paths {data clock} }
    set objects [lassign $values factor]
    set objects [concat {*}$objects]
    foreach side $sides {
        if {[llength $objects]} {
            if {$kinds ne "cell_delay" || [llength $paths] != 2} {
                error "write_liberty_view: set_timing_derate $call: only cell delays of library cells can be put into the SDF"
            }
            foreach cell $objects {
                dict set factors lib_cells [get_name $cell] $side $factor
            }
            continue
        }
        foreach kind $kinds {
            if {$kind eq "net_delay"} {
                dict set factors net $side $factor
            } else {
                foreach path $paths {
                    dict set factors cell $side $path $factor
                }
            }
        }
    }
}
dict for {cell sides} [dict get $factors lib_cells] {
    if {[dict size $sides] != 2} {
        error "write_liberty_view: $cell has a derate on one side only"
    }
}
puts "write_liberty_view: $corner derates $factors"

proc json {value} {
    if {[string is double -strict $value]} {
        return $value
    }
    return "{[join [lmap {key item} $value {format {"%s": %s} $key [json $item]}] {, }]}"
}
write_text $work/derates.json "[json $factors]\n"

# REFERENCE TIMING
# The worst slacks, and at every port its slack and its arrival, with the SDC's derates.
proc timing_figures {} {
    set figures [dict create setup [worst_slack -max] hold [worst_slack -min]]
    foreach port [get_ports *] {
        set pin [sta::get_port_pin $port]
        foreach property {slack_max slack_min arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
            set value [sta::pin_property $pin $property]
            if {[string is double -strict $value] && abs($value) < 1e6} {
                dict set figures [get_full_name $port]/$property $value
            }
        }
    }
    return $figures
}
set reference [timing_figures]
puts "write_liberty_view: [dict size $reference] reference figures"

# CLOCK CELLS
# The clock factor applies to the cells on a clock's path, the data factor to all others.
set clock_cells {}
foreach inst [get_cells *] {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            lappend clock_cells [get_full_name $inst]
            break
        }
    }
}
write_text $work/clock_cells.txt "[join $clock_cells \n]\n"
puts "write_liberty_view: [llength $clock_cells] cells in the clock network"

# DISABLED ARCS
set handle [open $work/disabled_arcs.txt w]
foreach edge [sta::disabled_edges_sorted] {
    if {[$edge role] eq "wire"} continue
    set from [[$edge from] pin]
    puts $handle [join [list [get_full_name [$from instance]] [get_name [$from port]] [get_name [[[$edge to] pin] port]] [$edge cond]] \t]
}
close $handle

# ARCS FROM BOTH INPUT EDGES
# An SDF IOPATH holds one delay for each output transition, and read_sdf puts it on the arcs from
# both input transitions unless the IOPATH names an input edge. The kit's XOR2 and XNOR2 cells
# reach each output transition from both input transitions, through two conditional unate arcs
# per pin pair (when B and when !B), at FF some of them also through an unconditional non-unate
# one. write_sdf writes each arc with its own COND, but
# bake_derates.py merges a pair's COND IOPATHs into one, which took for each output transition the
# larger late and the smaller early delay of the two input transitions; a non-unate arc without
# COND would keep one input transition's delay. These pairs' arcs are listed here with the timer's
# delays, and bake_derates.py writes one IOPATH for each input edge, (IOPATH (posedge A) Y ...) and
# (IOPATH (negedge A) Y ...), which read_sdf puts on the arcs from that edge only (OpenSTA's
# SdfReader::iopath matches the IOPATH's edge against each arc's from-transition). A cell's arcs
# are the same on all its instances, so one instance of each cell finds its pin pairs.
set iopath_roles {combinational "tristate enable" "tristate disable"}
proc iopath_edges {inst} {
    set edges {}
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        foreach vertex [$pin vertices] {
            set iter [$vertex out_edge_iterator]
            while {[$iter has_next]} {
                set edge [$iter next]
                if {[$edge role] in $::iopath_roles} {
                    lappend edges $edge
                }
            }
            $iter finish
        }
    }
    return $edges
}
proc edge_pins {edge} {
    return [list [get_name [[[$edge from] pin] port]] [get_name [[[$edge to] pin] port]]]
}
proc both_edge_pairs {inst} {
    set reached [dict create]
    foreach edge [iopath_edges $inst] {
        foreach arc [$edge timing_arcs] {
            dict set reached [edge_pins $edge] [$arc to_edge_name] [$arc from_edge_name] 1
        }
    }
    set pairs {}
    dict for {pair outputs} $reached {
        dict for {output inputs} $outputs {
            if {[dict size $inputs] == 2} {
                lappend pairs $pair
                break
            }
        }
    }
    return $pairs
}
set cell_pairs [dict create]
set listed 0
set handle [open $work/edge_arcs.txt w]
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {![dict exists $cell_pairs $cell]} {
        dict set cell_pairs $cell [both_edge_pairs $inst]
    }
    set pairs [dict get $cell_pairs $cell]
    if {![llength $pairs]} continue
    foreach edge [iopath_edges $inst] {
        set pins [edge_pins $edge]
        if {$pins ni $pairs} continue
        foreach arc [$edge timing_arcs] {
            # One corner: the min and the max delay calculation, in seconds.
            set delays [$edge arc_delays $arc]
            if {[llength $delays] != 2} {
                error "write_liberty_view: [get_full_name $inst] [join $pins { -> }] has [llength $delays] arc delays, not a min and a max"
            }
            lassign $delays early late
            puts $handle [join [list [get_full_name $inst] {*}$pins [$edge cond] [$arc from_edge_name] [$arc to_edge_name] \
                [format %.6f [expr {$early * 1e12}]] [format %.6f [expr {$late * 1e12}]]] \t]
            incr listed
        }
    }
}
close $handle
set both_edge_cells [dict keys [dict filter $cell_pairs script {cell pairs} {llength $pairs}]]
puts "write_liberty_view: $listed arcs of pin pairs that reach one output transition from both input transitions, in cells [join $both_edge_cells {, }]"

# DERATES INTO THE DELAYS
write_sdf -digits 4 -no_timestamp -no_version $work/raw.sdf
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python scripts/bake_derates.py --sdf $work/raw.sdf --factors $work/derates.json \
    --clock-cells $work/clock_cells.txt --disabled $work/disabled_arcs.txt --edge-arcs $work/edge_arcs.txt \
    --out $work/baked.sdf]
unset_timing_derate
read_sdf $work/baked.sdf

# The baked delays must time the block as the derates did, within the bounds below. The bounds
# judge the figures that the view carries, at the data ports. The worst internal slacks, and the
# slacks at the clock ports, which are the same internal paths, are reported only.
# Before the XOR and XNOR pairs had edge-specific IOPATHs, rel8_fix read clu_ready's setup slack
# 5.39 ps more pessimistic at SS: the read pointer's XNOR _110113_ got 57.33 ps from B falling to Y
# falling, the late delay from B rising, where the timer has 43.41 ps; the worst path then ended
# falling at read_gray[3] instead of rising, 11.70 ps later, with a 6.31 ps shorter setup time.
# At FF clu_valid's early rise came 1.63 ps earlier: XOR2x2 _084281_ got from B falling to Y rising
# the early delay from B rising, 16.57 ps where the timer has 24.31 ps. The worst internal setup
# slack read 26.4 ps more pessimistic at SS through an XNOR arc. With them, rel8_fix moved no
# figure by more than 0.0007 ps more pessimistic or 0.0010 ps less, at SS and at FF, internal
# slacks included, so both bounds are 0.5 ps.
set pessimism_bound_ps 0.5
set optimism_bound_ps 0.5
set internal [list setup hold]
foreach port [get_ports *] {
    if {[sta::is_clock [sta::get_port_pin $port]]} {
        lappend internal [get_full_name $port]/slack_max [get_full_name $port]/slack_min
    }
}
set baked [timing_figures]
foreach key $internal {
    if {[dict exists $reference $key] && [dict exists $baked $key]} {
        puts [format "write_liberty_view: internal figure %s %.4f ps with the derates, %.4f ps baked (not judged)" \
            $key [dict get $reference $key] [dict get $baked $key]]
    }
}
set worst_pessimism 0.0
set worst_pessimism_key ""
set worst_optimism 0.0
set worst_optimism_key ""
set moved 0
dict for {key value} $reference {
    if {![dict exists $baked $key]} {
        error "write_liberty_view: $key is not timed with the baked delays"
    }
    if {$key in $internal} continue
    set difference [expr {[dict get $baked $key] - $value}]
    set pessimism [expr {[string match */arrival_max_* $key] ? $difference : -$difference}]
    if {abs($difference) > 0.01} {
        incr moved
    }
    if {$pessimism > $worst_pessimism} {
        set worst_pessimism $pessimism
        set worst_pessimism_key $key
    }
    if {-$pessimism > $worst_optimism} {
        set worst_optimism [expr {-$pessimism}]
        set worst_optimism_key $key
    }
}
puts [format "write_liberty_view: baked delays against the derates: %d of %d figures moved by more than 0.01 ps, at most %.4f ps more pessimistic (%s) and %.4f ps less (%s)" \
    $moved [dict size $reference] $worst_pessimism $worst_pessimism_key $worst_optimism $worst_optimism_key]
if {$worst_optimism > $optimism_bound_ps || $worst_pessimism > $pessimism_bound_ps} {
    error "write_liberty_view: the baked delays do not time the block as its derates do"
}

# TIMING MODEL
set library sundog_pcc_[string tolower $tag]
write_timing_model -library_name $library -cell_name sundog_pcc $work/model.lib
set model [read_text $work/model.lib]

# OpenSTA's model gives each output the late clock-to-output only. The hold view gives the
# early one, so that the chip reads the earliest output change: each table of a clock's arc is
# moved by the gap between the late and the early arrival of that clock's paths at the output.
# The clocks are timed one at a time, the others held still by case analysis.
if {$corner eq "fast"} {
    set gaps [dict create]
    set clocks [lmap clock [all_clocks] {get_full_name $clock}]
    foreach clock $clocks {
        set held [lsearch -all -inline -not -exact $clocks $clock]
        foreach other $held {
            set_case_analysis 0 [get_ports $other]
        }
        worst_slack -max
        foreach port [get_ports * -filter "direction == output"] {
            set pin [sta::get_port_pin $port]
            foreach edge {rise fall} {
                set late [sta::pin_property $pin arrival_max_$edge]
                set early [sta::pin_property $pin arrival_min_$edge]
                if {[string is double -strict $late] && abs($late) < 1e6} {
                    dict set gaps [get_full_name $port] $clock $edge [expr {$late - $early}]
                }
            }
        }
        foreach other $held {
            unset_case_analysis [get_ports $other]
        }
    }
    set lines {}
    set moved 0
    lassign {} port related type group
    foreach line [split $model "\n"] {
        regexp {^    pin\("([^"]+)"\)} $line -> port
        regexp {related_pin : "([^"]+)";} $line -> related
        regexp {timing_type : (\w+);} $line -> type
        regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> group
        if {$type eq "rising_edge" && $group in {cell_rise cell_fall}
                && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
            set edge [string range $group 5 end]
            if {![dict exists $gaps $port $related $edge]} {
                error "write_liberty_view: no early arrival from $related at $port ($edge)"
            }
            set gap [dict get $gaps $port $related $edge]
            set line "$head[join [lmap value [split $numbers ,] {format %.5f [expr {$value - $gap}]}] ,]$tail"
            incr moved
        }
        lappend lines $line
    }
    set model [join $lines "\n"]
    puts "write_liberty_view: $moved clock-to-output tables moved to the early arrival"
}

# The timing groups in a canonical order (scripts/liberty_order.tcl), so that the same database
# gives the same view in every session.
source scripts/liberty_order.tcl
set model [liberty_order $model]

set handle [open $out/sundog_pcc_$tag.lib w]
puts $handle "/* Generated by make views (scripts/write_liberty_view.tcl), corner $tag, role $corner. Do not edit. */"
puts -nonewline $handle $model
close $handle
foreach name {raw.sdf baked.sdf model.lib} {
    file delete $work/$name
}
puts "write_liberty_view: wrote $out/sundog_pcc_$tag.lib"

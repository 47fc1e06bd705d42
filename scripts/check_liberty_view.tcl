# Usage, block side: CHECK_SIDE=block VIEWS_CORNER=slow|fast VIEWS_DB=6_final.odb VIEWS_SPEF=SS.spef \
#            FLOW_VARS=vars.tcl CHECK_FIGURES=block_SS.txt openroad -no_init -threads 2 -exit scripts/check_liberty_view.tcl
# View side: CHECK_SIDE=view VIEWS_CORNER=slow|fast CHECK_LIB=sundog_pcc_SS.lib CHECK_NETLIST=sundog_pcc.v \
#            FLOW_VARS=vars.tcl CHECK_FIGURES=block_SS.txt CHECK_WORK=DIR sta -no_init -exit scripts/check_liberty_view.tcl
# Run from the project's root, since the SDC sources constraints/derate.tcl.

# TOLERANCE
# The view may differ from the block by these parts, each at its worst at SS:
# - the SDF that carries the derates into the view (write_liberty_view.tcl) may be up to 0.5 ps
#   more pessimistic or less, the bounds of that script;
# - the model's output tables add the chip's load at the library's underated slope: 0.113 of the
#   14 ps that 5 fF adds to the BUFx2 output buffers, 1.6 ps early (0.05 of 7 ps at FF);
# - the model puts that load at its driver, before the resistance of the port's wire: up to
#   1.5 ps more on rel2_eco2;
# - the view is timed from an ideal source with the driver's transition, where the block has the
#   driver on the port's wire, and the wrapper's driver sees the wire as one capacitance. This
#   part is measured, not derived: up to 1.3 ps on rel2_eco2 and 4.0 ps (clu_ready, setup) on
#   the first database of the release run.
# An output may thus come out 0.5 + 1.6 + 1.5 = 3.6 ps off and an input 0.5 + 4.0 = 4.5 ps.
set tolerance_ps 5.0
set stream_inputs {det_data[*] det_type[*] det_valid clu_ready}
set stream_outputs {det_ready clu_data[*] clu_type[*] clu_valid}

foreach name {CHECK_SIDE VIEWS_CORNER FLOW_VARS CHECK_FIGURES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
set side $::env(CHECK_SIDE)
set corner $::env(VIEWS_CORNER)
if {$side ni {block view} || $corner ni {slow fast}} {
    puts "FAIL: CHECK_SIDE is '$side' and VIEWS_CORNER '$corner'"
    exit 1
}
set tag [dict get {slow SS fast FF} $corner]

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# PORT TIMING
# Both sides time the stream ports against dsp_clk at the block's clock pin, with the port
# budgets, drivers and loads of func.sdc but without the reference to the mean clock arrival,
# which only the block has, and with func.sdc's reset constraints. At each stream input the setup
# and hold slack; at each stream output the late arrival for the slow view and the early arrival
# for the fast (hold) view.
# At SS each stream output also gives the setup slack of its paths from dsp_clk, which include
# dsp_rst_n's, since its input delay counts from dsp_clk. At det_ready, clu_valid and clu_type this
# is the slack of the reset bound (SS, rel8_fix: +172.75, +140.80, +136.72 and +114.21 ps), the only
# figure that judges the view's dsp_rst_n arcs. The paths from core_clk are left out on both sides:
# they are the output FIFO's storage rows, which func.sdc bounds from the row flops without clock
# latency, while the view's core_clk arcs count from the block's core_clk pin, through its clock
# tree (477 to 677 ps at SS), and the chip treats the two clocks as asynchronous
# (doc/integration.rst). With them, the
# wrapper timed clu_data[0] as a core_clk launch into dsp_clk at -1193.35 ps, against the block's
# +114.31 ps from dsp_clk (SS, rel8_fix).
# The fast view carries the early clock-to-output delays on purpose, so its setup slacks are not
# the block's and are not compared.
set output_side [dict get {slow max fast min} $corner]
proc port_figures {} {
    # Builds the timing graph, which the pin properties need.
    worst_slack -max
    set figures {}
    foreach port [get_ports $::stream_inputs] {
        foreach property {slack_max slack_min} {
            lappend figures [get_full_name $port] $property [sta::pin_property [sta::get_port_pin $port] $property]
        }
    }
    foreach port [get_ports $::stream_outputs] {
        foreach edge {rise fall} {
            set property arrival_${::output_side}_$edge
            lappend figures [get_full_name $port] $property [sta::pin_property [sta::get_port_pin $port] $property]
        }
        if {$::output_side eq "max"} {
            # One path for each path group: the reset bound's group and dsp_clk's.
            set slack ""
            foreach end [find_timing_paths -from [get_clocks dsp_clk] -to $port -path_delay max -group_path_count 1] {
                set value [sta::time_sta_ui [$end slack]]
                if {$slack eq "" || $value < $slack} {
                    set slack $value
                }
            }
            lappend figures [get_full_name $port] slack_max_from_dsp_clk $slack
        }
    }
    return $figures
}

set sdc [read_text constraints/func.sdc]
if {[regsub -all {\[at_mean_arrival dsp_clk\]} $sdc {[list -clock dsp_clk]} sdc] != 1} {
    puts "FAIL: constraints/func.sdc does not take the stream budgets from at_mean_arrival dsp_clk once"
    exit 1
}
source $::env(FLOW_VARS)
set libs [concat $::env([dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]) $::env(ADDITIONAL_LIBS)]

# BLOCK SIDE
# The final database with the sign-off parasitics, timed with func.sdc and its derates.
if {$side eq "block"} {
    foreach name {VIEWS_DB VIEWS_SPEF} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            puts "FAIL: $name is not set"
            exit 1
        }
    }
    foreach lib $libs {
        read_liberty $lib
    }
    read_db $::env(VIEWS_DB)
    set block_sdc [file rootname $::env(CHECK_FIGURES)].sdc
    set handle [open $block_sdc w]
    puts $handle "# constraints/func.sdc with the stream budgets counted from the dsp_clk pin, for make check-views.\n$sdc"
    close $handle
    set ::env(SIGNOFF_ROLE) $corner
    set ::clock_tree_built 1
    read_sdc $block_sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEWS_SPEF)
    set handle [open $::env(CHECK_FIGURES) w]
    foreach {port property value} [port_figures] {
        puts $handle [list $port $property $value]
    }
    close $handle
    puts "liberty check: block figures at $tag in $::env(CHECK_FIGURES)"
    exit 0
}

# VIEW SIDE
# The view in a one-instance wrapper, with the chip's driving cells on all its inputs.
foreach name {CHECK_LIB CHECK_NETLIST CHECK_WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
if {![file readable $::env(CHECK_FIGURES)]} {
    puts "FAIL: no block figures in $::env(CHECK_FIGURES)"
    exit 1
}
file mkdir $::env(CHECK_WORK)
set ports {}
set handle [open $::env(CHECK_NETLIST)]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
        lappend ports [list $direction [string trim $range] $name]
    } elseif {[llength $ports] && ![regexp {^\s*$} $line]} {
        break
    }
}
close $handle
if {![llength $ports]} {
    puts "FAIL: no port declarations in $::env(CHECK_NETLIST)"
    exit 1
}
set wrapper $::env(CHECK_WORK)/wrapper.v
set handle [open $wrapper w]
puts $handle "module sundog_pcc_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"
foreach port $ports {
    puts $handle "  [join $port] ;"
}
puts $handle "  sundog_pcc u_block ([join [lmap port $ports {format .%s(%s) [lindex $port 2] [lindex $port 2]}] {, }]);"
puts $handle "endmodule"
close $handle

foreach lib [concat $libs [list $::env(CHECK_LIB)]] {
    read_liberty $lib
}
read_verilog $wrapper
link_design sundog_pcc_wrapper
if {[get_cells -quiet u_block] eq "" || [get_lib_cells -quiet */sundog_pcc] eq ""} {
    puts "FAIL: the wrapper did not link to the view's sundog_pcc"
    exit 1
}
# The resets keep the block's constraints: an input delay that starts the reset bound, the bound,
# and no hold check. Without them dsp_rst_n is an unclocked input whose early arrival through the
# view's dsp_rst_n arcs became the early arrival at clu_valid and clu_type, 18.05 to 19.77 ps before
# that of the dsp_clk paths (FF, rel8_fix), a path that the block does not time for hold. The reset asserts
# asynchronously, so the chip times dsp_rst_n as the block does, and the wrapper with it.
set kept {}
set reset_kinds {}
foreach line [split $sdc "\n"] {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_driving_cell|set_load) } $line]
            || [regexp {^set (outside|stream_inputs|stream_outputs) } $line]
            || [regexp {^set_(input|output)_delay \{\*\}\$outside } $line]} {
        lappend kept $line
    } elseif {[regexp {^set_input_delay \S+ -clock \S+ \[get_ports (\w+_rst_n)\]$} $line -> reset]} {
        lappend kept $line
        lappend reset_kinds "input delay $reset"
    } elseif {[regexp {^set resets } $line]} {
        lappend kept $line
        lappend reset_kinds "reset ports"
    } elseif {[regexp {^set_max_delay \S+ (-ignore_clock_latency )?-from \$resets$} $line]} {
        lappend kept $line
        lappend reset_kinds "reset bound"
    } elseif {[regexp {^set_false_path -hold -from \$resets$} $line]} {
        lappend kept $line
        lappend reset_kinds "reset hold"
    }
}
foreach kind {"input delay core_rst_n" "input delay dsp_rst_n" "reset ports" "reset bound" "reset hold"} {
    if {[llength [lsearch -all -exact $reset_kinds $kind]] != 1} {
        puts "FAIL: constraints/func.sdc does not have exactly one line for the $kind"
        exit 1
    }
}
set view_sdc $::env(CHECK_WORK)/wrapper_$tag.sdc
set handle [open $view_sdc w]
puts $handle [join $kept "\n"]
close $handle
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# As at chip level: the corner's derates on the chip's cells, here the driving cells, and none
# on the block, whose view carries its own.
set ::env(SIGNOFF_ROLE) $corner
source constraints/derate.tcl
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */sundog_pcc]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells */sundog_pcc]

# COMPARISON
set block [dict create]
set handle [open $::env(CHECK_FIGURES)]
while {[gets $handle line] >= 0} {
    lassign $line port property value
    dict set block $port $property $value
}
close $handle
set failures 0
set compared 0
set worst 0.0
set worst_item ""
set spread [dict create]
foreach {port property value} [port_figures] {
    if {![dict exists $block $port $property]} {
        puts "FAIL: $port $property is not in the block figures"
        incr failures
        continue
    }
    set reference [dict get $block $port $property]
    set timed [expr {[string is double -strict $reference] && abs($reference) < 1e6}]
    set modelled [expr {[string is double -strict $value] && abs($value) < 1e6}]
    if {$timed != $modelled} {
        puts "FAIL: $port $property is [expr {$timed ? "" : "not "}]timed in the block and [expr {$modelled ? "" : "not "}]in the view"
        incr failures
        continue
    }
    if {!$timed} continue
    set difference [expr {$value - $reference}]
    if {abs($difference) > $tolerance_ps} {
        puts [format "FAIL: %s %s: view %.2f ps, block %.2f ps, off by %+.2f ps" $port $property $value $reference $difference]
        incr failures
    }
    set group "[regsub {\[\d+\]} $port {[*]}] $property"
    if {![dict exists $spread $group]} {
        dict set spread $group [list 0 $difference $difference]
    }
    lassign [dict get $spread $group] count low high
    dict set spread $group [list [incr count] [expr {min($low, $difference)}] [expr {max($high, $difference)}]]
    if {abs($difference) >= abs($worst)} {
        set worst $difference
        set worst_item "$port $property"
    }
    incr compared
}
dict for {group item} $spread {
    lassign $item count low high
    puts [format "liberty check %s: %-36s %3d ports, view minus block from %+.2f to %+.2f ps" $tag $group $count $low $high]
}
puts [format "liberty check %s: %d figures compared, largest difference %+.2f ps (%s), tolerance %.1f ps" \
    $tag $compared $worst $worst_item $tolerance_ps]
if {$failures || !$compared} {
    puts "LIBERTY VIEW $tag FAIL: $failures failures"
    exit 1
}
puts "LIBERTY VIEW $tag PASS"

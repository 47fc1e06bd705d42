source $::env(FLOORPLAN_PLAN)

# DIE AND TRACKS
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set corner 5.0
set pin_length 0.5

# Pin centres sit on the routing tracks of their layer.
proc track_grid {layer_name direction} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set lines [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set origin [lindex $lines 0]
    set step [expr {[lindex $lines 1] - $origin}]
    return [list [ord::dbu_to_microns $origin] [ord::dbu_to_microns $step] [ord::dbu_to_microns [$layer getWidth]]]
}

proc on_track {value origin step} {
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# PIN ORDER
# Buses expand bit-ascending; every port is named exactly once.
proc port_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set bterm_name [$bterm getName]
        if {$bterm_name eq $name} {
            return [list $name]
        }
        if {[regexp "^$name\\\[(\\d+)\\\]$" $bterm_name -> bit]} {
            lappend bits [list $bit $bterm_name]
        }
    }
    if {![llength $bits]} {
        error "io_pins: no port $name"
    }
    return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

set handle [open $::env(PIN_ORDER_FILE)]
set edges {}
while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} continue
    set line [lassign $line edge layer]
    set pins {}
    foreach port $line {
        lappend pins {*}[port_bits $port]
    }
    dict set edges $edge [list $layer $pins]
}
close $handle
set named [concat {*}[lmap {edge entry} $edges {lindex $entry 1}]]
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $named [$bterm getName]] < 0} {
        error "io_pins: port [$bterm getName] is missing from $::env(PIN_ORDER_FILE)"
    }
}
if {[llength [lsort -unique $named]] != [llength $named]} {
    error "io_pins: a port is named twice in $::env(PIN_ORDER_FILE)"
}

# EDGES
# South: the DSP streams across the whole edge from the west corner. West: the stretch under
# the cell table. East: the stretch below the east group. Both spread evenly.
dict for {edge entry} $edges {
    lassign $entry layer pins
    switch -- $edge {
        south {
            lassign [track_grid $layer x] origin step width
            set start [expr {$die_left + $corner}]
            set pitch [expr {floor(($die_right - $die_left - 2 * $corner) / [llength $pins] / $step) * $step}]
        }
        west {
            # The cell table covers the west edge down to a few um above the core's corner.
            lassign [track_grid $layer y] origin step width
            set span [expr {$cell_table_bottom - $halo - $core_bottom}]
            set pitch [expr {floor($span / [llength $pins] / $step) * $step}]
            set start [expr {$core_bottom + $pitch / 2}]
        }
        east {
            lassign [track_grid $layer y] origin step width
            set span [expr {$east_group_bottom - $core_bottom - 2 * $corner}]
            set pitch [expr {floor($span / [llength $pins] / $step) * $step}]
            set start [expr {$core_bottom + $corner + $pitch / 2}]
        }
        default {
            error "io_pins: unknown edge $edge"
        }
    }
    if {$pitch < 2 * $step} {
        error "io_pins: [llength $pins] pins do not fit on the $edge edge"
    }
    set position [on_track $start $origin $step]
    foreach pin $pins {
        switch -- $edge {
            south { place_pin -pin_name $pin -layer $layer -location [list $position $die_bottom] \
                        -pin_size [list $width $pin_length] -force_to_die_boundary }
            west  { place_pin -pin_name $pin -layer $layer -location [list $die_left $position] \
                        -pin_size [list $pin_length $width] -force_to_die_boundary }
            east  { place_pin -pin_name $pin -layer $layer -location [list $die_right $position] \
                        -pin_size [list $pin_length $width] -force_to_die_boundary }
        }
        set position [expr {$position + $pitch}]
    }
}
write_pin_placement $::env(RESULTS_DIR)/2_1_pin_placement.tcl

# Usage: GUIDES_DB=6_final.odb GUIDES_LISTING=summary_clock_layers.txt \
#            openroad -no_init -threads 2 -exit scripts/clock_layer_guides.tcl

foreach name {GUIDES_DB GUIDES_LISTING} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "clock_layer_guides: $name is not set or not readable"
    }
}
read_db $::env(GUIDES_DB)
set block [ord::get_db_block]

# CLASSES
# Each wire of make check-layout's listing is set against the route guides of its net on the
# wire's layer, sampled every 20 nm along the layer's direction from the listed point.
set counts [dict create]
set lengths [dict create]
set handle [open $::env(GUIDES_LISTING)]
while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![regexp {^(\S+) \((trunk|leaf)\) on (M\d+) at ([-\d.]+) ([-\d.]+), ([\d.]+) um$} $line -> name class layer x y length]} {
        error "clock_layer_guides: cannot parse '$line'"
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map [list "\\" ""] $name]]
    }
    if {$net eq "NULL"} {
        error "clock_layer_guides: no net $name"
    }
    set boxes {}
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] eq $layer} {
            lappend boxes [$guide getBox]
        }
    }
    set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
    set steps [expr {max(1, int(ceil($length / 0.02)))}]
    set covered 0
    for {set step 0} {$step <= $steps} {incr step} {
        set along [expr {$length * $step / $steps}]
        set point_x [ord::microns_to_dbu [expr {$direction eq "HORIZONTAL" ? $x + $along : $x}]]
        set point_y [ord::microns_to_dbu [expr {$direction eq "HORIZONTAL" ? $y : $y + $along}]]
        foreach box $boxes {
            if {$point_x >= [$box xMin] && $point_x <= [$box xMax] && $point_y >= [$box yMin] && $point_y <= [$box yMax]} {
                incr covered
                break
            }
        }
    }
    set share [expr {100.0 * $covered / ($steps + 1)}]
    if {[$net getSigType] ne "CLOCK"} {
        set kind "$class, signal net"
    } elseif {$share >= 99.0} {
        set kind "$class, within its guides on $layer"
    } elseif {$share > 0.0} {
        set kind "$class, partly within its guides on $layer"
    } else {
        set kind "$class, no guide on $layer"
    }
    puts [format "%-70s %s" $line $kind]
    dict incr counts $kind
    dict set lengths $kind [expr {$length + ([dict exists $lengths $kind] ? [dict get $lengths $kind] : 0)}]
}
close $handle

# SUMMARY
dict for {kind count} $counts {
    puts [format "clock_layer_guides: %3d wires, %6.2f um: %s" $count [dict get $lengths $kind] $kind]
}

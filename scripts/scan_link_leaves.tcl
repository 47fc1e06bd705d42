foreach name {SCAN_DB SCAN_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "scan_link_leaves: $name is not set"
    }
}
if {![file readable $::env(SCAN_DB)]} {
    error "scan_link_leaves: $::env(SCAN_DB) is not readable"
}
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "scan_link_leaves: $::env(SCAN_DB) holds no block"
}
set micron [$block getDbUnitsPerMicron]

# Repair buffers are named hold<N> by repair_timing -hold, in the flow and in the timing ECO alike.
set hold_pattern {^hold[0-9]+$}

# SCAN FLOPS
set flops {}
set design_hold 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    } elseif {[regexp $hold_pattern [$inst getName]]} {
        incr design_hold
    }
}
if {[llength $flops] == 0} {
    error "scan_link_leaves: no SDFH flop in $::env(SCAN_DB)"
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    return {}
}

proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf {flop} {
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} {
        error "scan_link_leaves: [$flop getName]/CLK has no net"
    }
    return $net
}

# LINK WALK
# From each SI pin back through buffers to the launching flop's QN or to a scan_in port.
# A buffer counts as shared when its output also reaches pins off the link.
set successor [dict create]
set heads [dict create]
set links [dict create]
foreach flop $flops {
    set net [[$flop findITerm SI] getNet]
    if {$net eq "NULL"} {
        error "scan_link_leaves: [$flop getName]/SI has no net"
    }
    set buffers {}
    set steps 0
    while 1 {
        if {[incr steps] > 64} {
            error "scan_link_leaves: no flop within 64 stages of [$flop getName]/SI"
        }
        set found [driver $net]
        if {$found eq ""} {
            error "scan_link_leaves: net [$net getName] before [$flop getName]/SI has no driver"
        }
        lassign $found kind pin
        if {$kind eq "port"} {
            if {![regexp {^scan_in\[([0-9]+)\]$} [$pin getName] -> chain]} {
                error "scan_link_leaves: [$flop getName]/SI reaches port [$pin getName]"
            }
            dict set heads $chain [list $flop $buffers]
            break
        }
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "QN"} {
            if {[dict exists $successor [$inst getName]]} {
                error "scan_link_leaves: [$inst getName] launches two scan links"
            }
            dict set successor [$inst getName] $flop
            dict set links [$flop getName] [list $inst $buffers]
            break
        }
        if {![regexp {^(BUF|HB)} $master]} {
            error "scan_link_leaves: [$flop getName]/SI reaches [$inst getName] ($master)"
        }
        set box [$inst getBBox]
        set area [expr {double([$box getDX]) * [$box getDY] / $micron / $micron}]
        lappend buffers [list [$inst getName] $master [expr {[sinks $net] > 1}] $area]
        set net [[$inst findITerm A] getNet]
    }
}
if {[dict size $links] == 0 || [dict size $heads] == 0} {
    error "scan_link_leaves: no scan link found"
}

# CHAINS
set chains {}
set visited 0
foreach chain [lsort -integer [dict keys $heads]] {
    set flop [lindex [dict get $heads $chain] 0]
    set order {}
    while 1 {
        lappend order $flop
        if {[llength $order] > [llength $flops]} {
            error "scan_link_leaves: chain $chain loops"
        }
        if {![dict exists $successor [$flop getName]]} {
            break
        }
        set flop [dict get $successor [$flop getName]]
    }
    lappend chains $chain $order
    incr visited [llength $order]
}
if {$visited != [llength $flops]} {
    error "scan_link_leaves: chains from the scan_in ports hold $visited of [llength $flops] scan flops"
}

# MEASURES
set detail [open $::env(SCAN_OUT).links w]
puts $detail "chain\tposition\tlaunch\tcapture\tsame_leaf\tdistance_um\tbuffers\thold_buffers\tshared_buffers\tbuffer_names"
set total [dict create]
foreach class {same cross} {
    foreach key {links buffers hold shared distance area} {
        dict set total $class,$key 0
    }
}
# Distance bins in um
set bins {5 10 20 40 1e9}
set binned [dict create]
set hold_masters [dict create]
set other_names [dict create]
set leaf_chains [dict create]
set chain_rows {}
foreach {chain order} $chains {
    set leaves [dict create]
    set runs 0
    set previous_leaf ""
    set chain_same 0
    set chain_cross 0
    set chain_hold 0
    foreach flop $order {
        set leaf_name [[leaf $flop] getName]
        dict set leaves $leaf_name 1
        dict set leaf_chains $leaf_name $chain 1
        if {$leaf_name ne $previous_leaf} {
            incr runs
        }
        set previous_leaf $leaf_name
    }
    set position 0
    foreach flop [lrange $order 1 end] {
        incr position
        lassign [dict get $links [$flop getName]] launch buffers
        set class [expr {[leaf $launch] eq [leaf $flop] ? "same" : "cross"}]
        lassign [center $launch] x1 y1
        lassign [center $flop] x2 y2
        set distance [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $micron}]
        set hold 0
        set shared 0
        set names {}
        foreach buffer $buffers {
            lassign $buffer name master is_shared area
            lappend names $name
            incr shared $is_shared
            if {[regexp $hold_pattern $name]} {
                incr hold
                dict set total $class,area [expr {[dict get $total $class,area] + $area}]
                dict incr hold_masters [regsub {_ASAP7.*} $master {}]
            } else {
                regsub {[0-9]+} $name N label
                dict incr other_names $label
            }
        }
        dict incr total $class,links
        dict incr total $class,buffers [llength $buffers]
        dict incr total $class,hold $hold
        dict incr total $class,shared $shared
        dict set total $class,distance [expr {[dict get $total $class,distance] + $distance}]
        foreach limit $bins {
            if {$distance < $limit} break
        }
        dict incr binned $class,$limit,links
        dict incr binned $class,$limit,hold $hold
        if {$class eq "same"} {
            incr chain_same
        } else {
            incr chain_cross
        }
        incr chain_hold $hold
        puts $detail [format "%d\t%d\t%s\t%s\t%d\t%.2f\t%d\t%d\t%d\t%s" $chain $position \
            [$launch getName] [$flop getName] [expr {$class eq "same"}] $distance \
            [llength $buffers] $hold $shared [join $names ,]]
    }
    lappend chain_rows [list $chain [llength $order] $chain_same $chain_cross $chain_hold [dict size $leaves] $runs]
}
close $detail

set same_links [dict get $total same,links]
set cross_links [dict get $total cross,links]
if {$same_links + $cross_links == 0} {
    error "scan_link_leaves: no flop to flop scan link"
}

# SUMMARY
proc rate {count links} {
    return [expr {$links ? double($count) / $links : 0.0}]
}
set out [open $::env(SCAN_OUT) w]
puts $out "database $::env(SCAN_DB)"
puts $out "scan flops [llength $flops], chains [expr {[llength $chains] / 2}], flop to flop links [expr {$same_links + $cross_links}]"
puts $out "hold buffers are instances named $hold_pattern, $design_hold in the design"
puts $out ""
puts $out [format "%-6s %7s %9s %9s %8s %9s %8s %9s %10s" class links buffers hold hold/link shared mean_um share hold_um2]
foreach class {same cross} {
    set count [dict get $total $class,links]
    puts $out [format "%-6s %7d %9d %9d %8.3f %9d %8.2f %8.1f%% %10.2f" $class $count \
        [dict get $total $class,buffers] [dict get $total $class,hold] \
        [rate [dict get $total $class,hold] $count] [dict get $total $class,shared] \
        [rate [dict get $total $class,distance] $count] [expr {100.0 * $count / ($same_links + $cross_links)}] \
        [dict get $total $class,area]]
}
puts $out ""
puts $out "hold buffers on links by cell: [lsort -stride 2 -index 0 [dict get $hold_masters]]"
puts $out "other buffers on links by name: [lsort -stride 2 -index 0 [dict get $other_names]]"
puts $out ""
puts $out "hold buffers a link by distance"
puts $out [format "%-10s %11s %9s %11s %9s" under_um same_links same_rate cross_links cross_rate]
foreach limit $bins {
    set row [list [expr {$limit > 1e8 ? "rest" : $limit}]]
    foreach class {same cross} {
        set count [expr {[dict exists $binned $class,$limit,links] ? [dict get $binned $class,$limit,links] : 0}]
        set hold [expr {[dict exists $binned $class,$limit,hold] ? [dict get $binned $class,$limit,hold] : 0}]
        lappend row $count [format %.3f [rate $hold $count]]
    }
    puts $out [format "%-10s %11s %9s %11s %9s" {*}$row]
}

puts $out ""
puts $out "per chain"
puts $out [format "%-5s %6s %6s %6s %6s %7s %6s" chain flops same cross hold leaves runs]
set bound 0
set runs_total 0
foreach row $chain_rows {
    puts $out [format "%-5d %6d %6d %6d %6d %7d %6d" {*}$row]
    incr bound [expr {[lindex $row 5] - 1}]
    incr runs_total [lindex $row 6]
}
set leaf_count [dict size $leaf_chains]
set split_leaves 0
dict for {name members} $leaf_chains {
    if {[dict size $members] > 1} {
        incr split_leaves
    }
}
puts $out ""
puts $out "leaf nets with scan flops $leaf_count, of which $split_leaves feed more than one chain"
puts $out "leaf runs along the chains $runs_total"
puts $out "cross-leaf bound with chain membership kept $bound"
puts $out "cross-leaf bound with whole leaves moved between chains [expr {$leaf_count - [llength $chain_rows]}]"

# ESTIMATE
# Cross-leaf links fall to the bound and the links they become take the same-leaf rate.
set same_rate [rate [dict get $total same,hold] $same_links]
set cross_rate [rate [dict get $total cross,hold] $cross_links]
set on_links [expr {[dict get $total same,hold] + [dict get $total cross,hold]}]
puts $out ""
puts $out [format "same-leaf rate %.3f, cross-leaf rate %.3f" $same_rate $cross_rate]
foreach {label limit} [list "chain membership kept" $bound \
        "whole leaves moved between chains" [expr {$leaf_count - [llength $chain_rows]}]] {
    set saved [expr {($cross_links - $limit) * ($cross_rate - $same_rate)}]
    puts $out [format "estimated hold buffers saved with %s %.0f of %d on links" $label $saved $on_links]
}
close $out
puts "scan_link_leaves: [expr {$same_links + $cross_links}] links, summary in $::env(SCAN_OUT)"

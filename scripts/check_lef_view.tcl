# Usage: VIEWS_DB=6_final.odb CHECK_LEF=sundog_pcc.lef CHECK_PIN_ORDER=pin_order.txt PIN_ORDER_FILE=flow/pin_order.txt \
#            FLOW_VARS=vars.tcl openroad -no_init -threads 2 -exit scripts/check_lef_view.tcl

set failures 0
proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

foreach name {VIEWS_DB CHECK_LEF CHECK_PIN_ORDER PIN_ORDER_FILE FLOW_VARS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
set pin_order_file $::env(PIN_ORDER_FILE)
source $::env(FLOW_VARS)
read_db $::env(VIEWS_DB)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
read_lef -library $::env(CHECK_LEF)
set master [$db findMaster sundog_pcc]
if {$master eq "NULL"} {
    puts "FAIL: $::env(CHECK_LEF) has no macro sundog_pcc"
    exit 1
}

proc microns {values} {
    lmap value $values {format %.3f [ord::dbu_to_microns $value]}
}

proc box_text {box} {
    list [[$box getTechLayer] getName] {*}[microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

# OUTLINE
if {[$die xMin] != 0 || [$die yMin] != 0} {
    fail "outline: the die does not start at 0 0, so the abstract's origin differs from the layout's"
}
set outline [microns [list [$master getWidth] [$master getHeight]]]
set expected [microns [list [$die dx] [$die dy]]]
if {$outline ne $expected} {
    fail "outline: the abstract is $outline um, the die $expected um"
} else {
    puts "ok: outline $outline um"
}
if {[$master getType] ne "BLOCK"} {
    fail "outline: the macro is of class [$master getType], not BLOCK"
}

# PINS
# Every port is a pin of the same name, type, direction and shapes.
set pins [dict create]
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [box_text $box]
        }
    }
    dict set pins [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] [lsort $shapes]]
}
set ports [dict create]
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [box_text $box]
        }
    }
    dict set ports [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] [lsort $shapes]]
}
set matched 0
dict for {name port} $ports {
    if {![dict exists $pins $name]} {
        fail "pins: port $name has no pin in the abstract"
        continue
    }
    lassign $port type direction shapes
    lassign [dict get $pins $name] pin_type pin_direction pin_shapes
    if {$pin_type ne $type || $pin_direction ne $direction} {
        fail "pins: $name is $pin_type $pin_direction in the abstract, $type $direction in the layout"
    } elseif {$pin_shapes ne $shapes} {
        fail "pins: $name has [llength $pin_shapes] shapes in the abstract ([lindex $pin_shapes 0]), [llength $shapes] in the layout ([lindex $shapes 0])"
    } else {
        incr matched
    }
}
dict for {name pin} $pins {
    if {![dict exists $ports $name]} {
        fail "pins: the abstract has a pin $name, which is no port"
    }
}
puts "ok: $matched of [dict size $ports] ports have equal pins"
foreach name {VDD VSS} {
    if {[dict exists $pins $name]} {
        set layers [lsort -unique [lmap shape [lindex [dict get $pins $name] 2] {lindex $shape 0}]]
        puts "ok: supply pin $name, [llength [lindex [dict get $pins $name] 2]] shapes on $layers"
    }
}

# OBSTRUCTIONS
# Each layer that the block draws on is obstructed over the whole core, except M9, whose
# shapes are all supply pins. The block draws on the signal routing layers of the flow, the
# layers of its cells and macros, and those of its supply wires.
set routing {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing [$layer getName]
    }
}
set bottom [lsearch -exact $routing $::env(MIN_ROUTING_LAYER)]
set top [lsearch -exact $routing $::env(MAX_ROUTING_LAYER)]
set drawn [lrange $routing $bottom $top]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend drawn [[$box getTechLayer] getName]
            }
        }
    }
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name cell} $masters {
    foreach box [$cell getObstructions] {
        lappend drawn [[$box getTechLayer] getName]
    }
    foreach mterm [$cell getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend drawn [[$box getTechLayer] getName]
            }
        }
    }
}
set expected [lsearch -all -inline -not -exact [lsort -unique [lsearch -all -inline -regexp $drawn {^M\d$}]] M9]
set obstructed [dict create]
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $routing} continue
    if {[$box xMin] <= [$core xMin] && [$box yMin] <= [$core yMin] && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
        dict set obstructed $layer 1
    } elseif {![dict exists $obstructed $layer]} {
        dict set obstructed $layer 0
    }
}
foreach layer $expected {
    if {![dict exists $obstructed $layer]} {
        fail "obstructions: $layer is drawn in the block but not obstructed in the abstract"
    } elseif {![dict get $obstructed $layer]} {
        fail "obstructions: $layer is obstructed, but not over the whole core"
    }
}
dict for {layer whole} $obstructed {
    if {$layer ni $expected} {
        fail "obstructions: $layer is obstructed in the abstract, but the block draws on it only its supply pins or not at all"
    }
}
puts "ok: obstructions checked on [lsort [dict keys $obstructed]] against the drawn layers [lsort $expected]"

# PIN ORDER
# Edges from the abstract's pins, ordered from the west end of the south and north edges and
# from the south end of the west and east edges.
set width [$master getWidth]
set height [$master getHeight]
set edges [dict create]
dict for {name pin} $pins {
    lassign $pin type direction shapes
    if {$type in {POWER GROUND}} continue
    if {[llength $shapes] != 1} {
        fail "pin order: $name has [llength $shapes] shapes"
        continue
    }
    lassign [lindex $shapes 0] layer x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set right [ord::dbu_to_microns $width]
    set upper [ord::dbu_to_microns $height]
    if {$y1 == 0} {
        dict lappend edges south [list $x $name $layer $x $y]
    } elseif {$x1 == 0} {
        dict lappend edges west [list $y $name $layer $x $y]
    } elseif {$x2 == $right} {
        dict lappend edges east [list $y $name $layer $x $y]
    } elseif {$y2 == $upper} {
        dict lappend edges north [list $x $name $layer $x $y]
    } else {
        fail "pin order: $name does not touch the outline"
    }
}
set placed [dict create]
dict for {edge list} $edges {
    dict set placed $edge [lmap item [lsort -real -index 0 $list] {lrange $item 1 end}]
}

proc port_bits {pins name} {
    if {[dict exists $pins $name]} {
        return [list $name]
    }
    set bits {}
    dict for {pin item} $pins {
        if {[regexp "^$name\\\[(\\d+)\\\]$" $pin -> bit]} {
            lappend bits [list $bit $pin]
        }
    }
    return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

set handle [open $pin_order_file]
set listed {}
while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} continue
    set names [lassign $line edge layer]
    lappend listed $edge
    set expected {}
    foreach name $names {
        set bits [port_bits $pins $name]
        if {![llength $bits]} {
            fail "pin order: $pin_order_file names $name, which has no pin in the abstract"
        }
        lappend expected {*}$bits
    }
    set found [expr {[dict exists $placed $edge] ? [dict get $placed $edge] : {}}]
    set order [lmap item $found {lindex $item 0}]
    if {$order ne $expected} {
        set index 0
        while {[lindex $order $index] eq [lindex $expected $index]} {
            incr index
        }
        fail "pin order: the $edge edge has [llength $order] pins where $pin_order_file lists [llength $expected]; at position $index the abstract has [lindex $order $index] and the file [lindex $expected $index]"
    } else {
        puts "ok: pin order on the $edge edge, [llength $order] pins"
    }
    foreach item $found {
        if {[lindex $item 1] ne $layer} {
            fail "pin order: [lindex $item 0] is on [lindex $item 1], $pin_order_file gives $layer for the $edge edge"
        }
    }
}
close $handle
dict for {edge list} $placed {
    if {$edge ni $listed} {
        fail "pin order: [llength $list] pins on the $edge edge, which $pin_order_file does not list"
    }
}

# PIN ORDER VIEW
# Every row of the table written from the database agrees with the abstract.
set rows 0
set handle [open $::env(CHECK_PIN_ORDER)]
set header 0
while {[gets $handle line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {!$header} {
        if {$line ne [format "%-6s %-5s %5s %-16s %10s %10s" edge layer order pin x y]} {
            fail "pin order view: unexpected header '$line'"
        }
        set header 1
        continue
    }
    if {[llength $line] != 6} {
        fail "pin order view: cannot read '$line'"
        continue
    }
    lassign $line edge layer order name x y
    set item [expr {[dict exists $placed $edge] ? [lindex [dict get $placed $edge] $order] : ""}]
    if {$item eq "" || [lindex $item 0] ne $name || [lindex $item 1] ne $layer
            || abs([lindex $item 2] - $x) > 0.0005 || abs([lindex $item 3] - $y) > 0.0005} {
        fail "pin order view: '$edge $layer $order $name $x $y' where the abstract has '$edge $item'"
        continue
    }
    incr rows
}
close $handle
set signal [llength [concat {*}[dict values $placed]]]
if {$rows != $signal} {
    fail "pin order view: $rows rows agree with the abstract, which has $signal signal pins"
} else {
    puts "ok: pin order view, $rows rows"
}

if {$failures} {
    puts "LEF VIEW FAIL: $failures failures"
    exit 1
}
puts "LEF VIEW PASS"

# TRIAL: wires of type FIXED for the nets that a clock-layer pass does not route.
# The detailed router's reader marks a net fixed when the first path of its wire is of type FIXED,
# and does not rip up a fixed net. ODB has no call that changes a wire's type, so retype decodes the
# wire and encodes it again with every path of the given type, then compares the new encoding with
# the old one entry by entry: the data must be equal and each opcode equal but for its wire-type bits
# (the high three; the operation is the low five). A wire with an operation that is not re-encoded
# here (a rule, short or virtual wire) is left as it was and counted. Used by
# scripts/trials/fixed_trial.sh; not part of the flow.
#
# retype NET TYPE: returns 1, or 0 when the wire was left as it was.
namespace eval fixed_wires {}
proc fixed_wires::raw {wire} {
    set n [$wire length]
    set ops {}
    set data {}
    for {set i 0} {$i < $n} {incr i} {
        lappend ops [$wire getOpcode $i]
        lappend data [$wire getData $i]
    }
    return [list $ops $data]
}
proc fixed_wires::retype {net type} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 1 }
    set before [raw $wire]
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
        } else {
            return 0
        }
    }
    set e [odb::dbWireEncoder]
    $e begin $wire
    set skip 0
    for {set k 0} {$k < [llength $items]} {incr k} {
        set item [lindex $items $k]
        switch -- [lindex $item 0] {
            PATH { $e newPath [lindex $item 1] $type }
            JUNCTION {
                set next [lindex $items [expr {$k + 1}]]
                if {[lindex $next 0] eq "POINT"} {
                    $e newPath [lindex $item 1] $type
                } elseif {[lindex $next 0] eq "POINT_EXT"} {
                    $e newPathExt [lindex $item 1] [lindex $next 3] $type
                } else {
                    error "fixed_wires: [$net getName]: a junction is followed by [lindex $next 0]"
                }
                incr k
            }
            POINT {
                set id [$e addPoint [lindex $item 1] [lindex $item 2]]
                if {$id != [lindex $item 3]} { error "fixed_wires: [$net getName]: point id $id, was [lindex $item 3]" }
            }
            POINT_EXT {
                set id [$e addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3]]
                if {$id != [lindex $item 4]} { error "fixed_wires: [$net getName]: point id $id, was [lindex $item 4]" }
            }
            VIA {
                set id [$e addVia [lindex $item 1]]
                if {$id != [lindex $item 2]} { error "fixed_wires: [$net getName]: via id $id, was [lindex $item 2]" }
            }
            TECH_VIA {
                set id [$e addTechVia [lindex $item 1]]
                if {$id != [lindex $item 2]} { error "fixed_wires: [$net getName]: via id $id, was [lindex $item 2]" }
            }
            RECT { $e addRect {*}[lrange $item 1 4] }
            ITERM { $e addITerm [lindex $item 1] }
            BTERM { $e addBTerm [lindex $item 1] }
        }
    }
    $e end
    set after [raw $wire]
    # Wire-type bits: the high 3 bits of path and junction opcodes differ; the operation (low 5 bits) must not.
    lassign $before ops0 data0
    lassign $after ops1 data1
    if {$data0 ne $data1 || [llength $ops0] != [llength $ops1]} {
        error "fixed_wires: [$net getName]: the new encoding differs in its data ([llength $data0] -> [llength $data1] entries)"
    }
    foreach a $ops0 b $ops1 {
        if {$a != $b && ($a & 31) != ($b & 31)} {
            error "fixed_wires: [$net getName]: opcode $a became $b"
        }
    }
    return 1
}
proc fixed_wires::first_type {net} {
    set d [odb::dbWireDecoder]
    $d begin [$net getWire]
    $d next
    return [$d getWireType]
}

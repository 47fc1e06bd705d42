# Turns logic cells into their SLVT twins in a copy of the final database until SLVT makes up
# 30% of the logic cells: check_layout must refuse the copy.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set logic {}
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    lappend logic $inst
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set wanted [expr {int(0.30 * [llength $logic]) + 1}]
foreach inst $logic {
    if {$slvt >= $wanted} {
        break
    }
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} {
        continue
    }
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr slvt
    }
}
if {$slvt < $wanted} {
    error "only $slvt of [llength $logic] cells are SLVT"
}
puts "$slvt of [llength $logic] logic cells SLVT"
write_db $::env(BAD_DB)

# Removes 2,000 standard cells (no spacers, taps or macros) from a copy of the final database,
# so its utilization falls further below the 53% starting figure: check_layout must refuse the
# copy on utilization, with a figure that differs from the final database's.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        odb::dbInst_destroy $inst
        incr removed
        if {$removed == 2000} {
            break
        }
    }
}
if {$removed != 2000} {
    error "layout_utilization_cells_removed: only $removed cells to remove"
}
write_db $::env(BAD_DB)

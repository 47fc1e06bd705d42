# CORE
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# MARGINS
# Rows in front of macro pins hold the pin registers and about five hold buffers per input.
# They are at least 15 um deep; the extra 0.1 um absorbs the alignment of macros to tracks.
set pin_channel 15.1
set halo $::env(MACRO_ROWS_HALO_X)
# Macros back to back or stacked stand two halos apart, which leaves no row between them.
set back_gap [expr {2 * $halo}]

# MACROS BY QUERY
# Size of the macro behind each instance name, as placed with R0.
proc macro_size {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "floorplan: no macro instance $name"
    }
    set master [$inst getMaster]
    if {![$master isBlock]} {
        error "floorplan: $name is a [$master getName], not a macro"
    }
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# CELL TABLE
# Unturned, because a turned cell table has no pin access on M4. MY turns its pins east, toward
# the logic; flush with the north-west corner.
lassign [macro_size u_cell_table.u_macro] cell_table_width cell_table_height
set cell_table_bottom [expr {$core_top - $cell_table_height}]
set placements [list [list u_cell_table.u_macro MY $core_left $cell_table_bottom]]
set cell_table_right [expr {$core_left + $cell_table_width}]

# BANK ROW
# Along the north edge from the cell table's channel. The sort list faces that channel, and
# the banks follow in facing pairs: MY turns the pins east, R0 keeps them west.
set x [expr {$cell_table_right + $pin_channel}]
set bank_row_bottom $core_top
foreach {name orientation} {
    u_sort_list.u_macro R0
    u_det_bank0.u_macro MY
    u_det_bank1.u_macro R0
    u_det_bank2.u_macro MY
    u_det_bank3.u_macro R0
} {
    lassign [macro_size $name] width height
    set y [expr {$core_top - $height}]
    lappend placements [list $name $orientation $x $y]
    set bank_row_bottom [expr {min($bank_row_bottom, $y)}]
    set x [expr {$x + $width + ($orientation eq "MY" ? $pin_channel : $back_gap)}]
}
set bank_row_right [expr {$x - $back_gap}]

# EAST GROUP
# Two columns of two against the east edge, pins facing west, a channel in front of each column.
set east_column $core_right
set east_group_bottom $core_top
foreach {top_name bottom_name} {
    u_moment1.u_macro u_moment2.u_macro
    u_union_table.u_macro u_moment0.u_macro
} {
    lassign [macro_size $top_name] top_width top_height
    lassign [macro_size $bottom_name] bottom_width bottom_height
    set x [expr {$east_column - max($top_width, $bottom_width)}]
    set top_y [expr {$core_top - $top_height}]
    set bottom_y [expr {$top_y - $back_gap - $bottom_height}]
    lappend placements [list $top_name R0 $x $top_y]
    lappend placements [list $bottom_name R0 $x $bottom_y]
    set east_group_bottom [expr {min($east_group_bottom, $bottom_y)}]
    set east_column [expr {$x - $pin_channel}]
}
set east_group_left $east_column

# UNPLANNED MACROS
set planned [lmap placement $placements {lindex $placement 0}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $planned} {
        error "floorplan: macro [$inst getName] ([[$inst getMaster] getName]) has no place in the plan"
    }
}

# FIT
if {$cell_table_right > $east_group_left || $bank_row_right > $east_group_left} {
    error [format "floorplan: core %.1f x %.1f is too narrow: the cell table ends at %.1f and the bank row at %.1f,\
        but the east group's channel starts at %.1f" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] \
        $cell_table_right $bank_row_right $east_group_left]
}
if {$bank_row_bottom - $core_bottom < $pin_channel || $east_group_bottom - $core_bottom < $pin_channel} {
    error [format "floorplan: core height %.1f leaves less than a channel under the macros" \
        [expr {$core_top - $core_bottom}]]
}

# CHANNEL BLOCKAGES
# A channel with macro pins on one side and a macro on the other is held to half density
# during global placement, so the placer leaves routing room at its mouths. The detailed
# placer treats such blockages as hard, so global_place_post.tcl removes them again.
set block [ord::get_db_block]
foreach {west_name east_name} {
    u_det_bank0.u_macro u_det_bank1.u_macro
    u_det_bank2.u_macro u_det_bank3.u_macro
    u_union_table.u_macro u_moment1.u_macro
    u_moment0.u_macro u_moment2.u_macro
} {
    set west [[$block findInst $west_name] getBBox]
    set east [[$block findInst $east_name] getBBox]
    set bottom [expr {max([$west yMin], [$east yMin])}]
    set top [expr {min([$west yMax], [$east yMax])}]
    create_blockage -max_density 50 -region [list \
        [ord::dbu_to_microns [$west xMax]] [ord::dbu_to_microns $bottom] \
        [ord::dbu_to_microns [$east xMin]] [ord::dbu_to_microns $top]]
}

# CLOCK MUXES
# The clock pins and test_mode enter on the west edge under the cell table. The clock muxes
# are fixed beside them in the rows below the cell table, so that scan_clk, test_mode and
# the functional clocks reach them on short wires; left to the placer, they stood near the
# middle of the core and scan_clk reached them with a 311 ps transition.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set mux_x [expr {[$core xMin] + [ord::microns_to_dbu 3.0]}]
set mux_x [expr {$mux_x - ($mux_x - [$core xMin]) % $site_width}]
set rows [lsort -integer -index 0 [lmap row [$block getRows] {
    list [lindex [$row getOrigin] 1] $row
}]]
set row_index 2
foreach mux {u_core_clock_mux u_dsp_clock_mux} {
    set row [lindex $rows $row_index 1]
    set row_y [lindex [$row getOrigin] 1]
    set x $mux_x
    foreach cell {u_inv u_mux} {
        set inst [$block findInst $mux.$cell]
        if {$inst eq "NULL"} {
            error "global_place_pre.tcl: $mux.$cell not found"
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth] + 2 * $site_width}]
    }
    incr row_index 4
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [string match u_*_clock_mux.* [$inst getName]]} continue
    set box [$inst getBBox]
    foreach mux {u_core_clock_mux u_dsp_clock_mux} {
        foreach cell {u_inv u_mux} {
            set mux_box [[$block findInst $mux.$cell] getBBox]
            if {[$box xMin] < [$mux_box xMax] && [$mux_box xMin] < [$box xMax]
                    && [$box yMin] < [$mux_box yMax] && [$mux_box yMin] < [$box yMax]} {
                error "global_place_pre.tcl: $mux.$cell overlaps [$inst getName]"
            }
        }
    }
}

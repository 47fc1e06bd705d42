source $::env(FLOORPLAN_PLAN)

# TRACK ALIGNMENT
# Moves a macro by less than a track, so that its first signal pin is centred on an M5 track
# in x and an M4 track in y, each time in the direction that keeps it inside the core.
proc track_shift {centre origin step low high} {
    set below [expr {-(($centre - $origin) % $step)}]
    set above [expr {$below == 0 ? 0 : $below + $step}]
    if {$low + $below < 0} {
        return $above
    }
    if {$high + $above > 0 || -$below <= $above} {
        return $below
    }
    return $above
}

proc align_to_tracks {inst} {
    set block [ord::get_db_block]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} break
    }
    set pin [$iterm getBBox]
    set box [$inst getBBox]
    set core [$block getCoreArea]
    set tracks_x [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
    set tracks_y [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
    lassign [lrange [$tracks_x getGridX] 0 1] origin_x next_x
    lassign [lrange [$tracks_y getGridY] 0 1] origin_y next_y
    set shift_x [track_shift [expr {([$pin xMin] + [$pin xMax]) / 2}] $origin_x [expr {$next_x - $origin_x}] \
        [expr {[$box xMin] - [$core xMin]}] [expr {[$box xMax] - [$core xMax]}]]
    set shift_y [track_shift [expr {([$pin yMin] + [$pin yMax]) / 2}] $origin_y [expr {$next_y - $origin_y}] \
        [expr {[$box yMin] - [$core yMin]}] [expr {[$box yMax] - [$core yMax]}]]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
}

# PLACEMENT
foreach placement $placements {
    lassign $placement name orientation x y
    set inst [$block findInst $name]
    $inst setOrient $orientation
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    align_to_tracks $inst
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %s %s at (%.3f, %.3f) (%.3f, %.3f)" $name $orientation [ord::dbu_to_microns [$box xMin]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Every macro is placed above, so rtl_macro_placer, which ORFS runs next, is passed over.
proc rtl_macro_placer {args} {
    puts "macros: every macro is placed by MACRO_PLACEMENT_TCL, rtl_macro_placer not run"
}

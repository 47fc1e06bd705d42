# Shifts the die outline 2 um east in a copy of the final database, so the die no longer starts
# at the origin: check_layout must refuse the copy.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set shift [expr {int([ord::microns_to_dbu 2.0])}]
set moved [odb::Rect]
$moved init [expr {[$die xMin] + $shift}] [$die yMin] [expr {[$die xMax] + $shift}] [$die yMax]
$block setDieArea $moved
write_db $::env(BAD_DB)

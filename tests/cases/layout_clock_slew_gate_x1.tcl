# Gives u_neighbor_gate's clock gate back the weakest ICG (ICGx1, LVT) in a copy of the final
# database, on the same wires: check_layout must refuse the copy on the gate's output slew.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set gate [$block findInst u_neighbor_gate.u_icg]
if {$gate eq "NULL"} {
    error "no instance u_neighbor_gate.u_icg"
}
set weak [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
if {$weak eq "NULL"} {
    error "no master ICGx1_ASAP7_75t_L"
}
set old [[$gate getMaster] getName]
if {$old eq [$weak getName]} {
    error "u_neighbor_gate.u_icg is already [$weak getName]"
}
if {![$gate swapMaster $weak]} {
    error "swapMaster refused [$weak getName]"
}
puts "u_neighbor_gate.u_icg from $old to [$weak getName]"
write_db $::env(BAD_DB)

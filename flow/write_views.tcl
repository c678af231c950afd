# DEF and netlist of a saved stage, for sign-off's early run, pictures and equivalence

read_db $::env(VIEW_ODB)
write_def $::env(VIEW_DEF)

# The scan outputs only exist in the layout, so the netlist for the
# equivalence check is written without them.
set block [ord::get_db_block]
foreach bus $::env(VIEW_DROP_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match "$bus\\\[*" [$bterm getName]] || [$bterm getName] eq $bus} {
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(VIEW_NETLIST)

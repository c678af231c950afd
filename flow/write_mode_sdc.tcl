# One mode's constraints on the final layout, written out whole for hand-off

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# The port budgets count from the built tree, so the reference pins that
# the mode file picks are those of this layout.
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEW_OUT)

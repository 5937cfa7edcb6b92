# The top's port budgets are taken against its own registers, as at the top's sign-off, where each lane is a
# block behind its clock pin. Linked flat, the lanes' registers would outnumber the top's by nine to one and
# move the reference pin to their arrival. The constraints are therefore read once on the top with the lanes'
# timing views and written out with the reference pins they chose, for the flat session to read.
foreach lib [concat $::env(FLAT_SLOW_LIBS) $::env(FLAT_MACRO_LIBS) $::env(FLAT_LANE_LIB)] {
  read_liberty $lib
}
read_db $::env(FLAT_TOP_DB)
read_spef $::env(FLAT_TOP_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(FLAT_WRITTEN_SDC)

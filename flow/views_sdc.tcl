# Constraints of one mode as read on VIEWS_DB at the slow corner, written flat to VIEWS_OUT_SDC.

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(VIEWS_OUT_SDC)

# Constraints of one mode as read on VIEWS_DB at VIEWS_CORNER alone, written flat to VIEWS_OUT_SDC.

set corner $::env(VIEWS_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The port budgets take as -reference_pin the register nearest the mean
# clock arrival of this corner, so the SPEF is read first and no other
# corner is loaded.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(VIEWS_OUT_SDC)

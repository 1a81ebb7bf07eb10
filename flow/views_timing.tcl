# Liberty model of VIEWS_DB at VIEWS_CORNER, the only corner of the session.

set corner $::env(VIEWS_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name fmd_$corner -cell_name fmd $::env(VIEWS_LIB)

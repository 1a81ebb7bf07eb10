# One mode's constraints (READBACK_SDC) read back on VIEWS_DB with one
# corner's view SPEF, worst setup and hold slack to READBACK_OUT.

set corner $::env(READBACK_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# The SPEF comes first, as where the views were written: the port budgets
# count from the mean clock arrival of what is loaded when the SDC is read.
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(READBACK_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(READBACK_OUT) w]
puts $out [format "setup %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "hold %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $out

# Parasitics of a routed layout, EXTRACT_DEF to EXTRACT_SPEF, at nominal RC.
#
# This step runs in OpenROAD from the DEF, as the sign-off extracts. The
# layout tool's own extraction read the SRAM clock chains' wide wires with a
# third less resistance (880 against 1,320 ohm on one chain), which hid hold
# misses at the SRAMs at the fast corner (run 012).

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
source [file join [file dirname [info script]] kit_resistance.tcl]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)

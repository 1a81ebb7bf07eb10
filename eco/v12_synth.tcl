# Release 1.1's synthesized netlist with the release 1.2 changes: the
# reference of the 1.2 layouts' equivalence check
#
# A fresh synthesis of the patched RTL is restructured throughout, and the
# sign-off's equivalence check could not decide one lane's products against
# it, so the two changes are made here in the netlist the layouts came from.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(V12_SYNTH_IN)
link_design fmd
source [file join [file dirname [info script]] v12_procs.tcl]

set block [ord::get_db_block]

# out_data keeps its word in a flush: a multiplexer in front of each
# register's data input selects the register's own output
set flush [v12_output [v12_inst {u_bist.bist_active$_DFFE_PP0P_}]]
set registers 0
foreach inst [$block getInsts] {
  if {![regexp {^u_out\.u_port\.out_data\\?\[(\d+)\\?\]} [$inst getName] -> bit]} continue
  set data [$inst findITerm D]
  set next [$data getNet]
  set held [odb::dbNet_create $block eco12_out_data_$bit]
  set hold [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_mux2_1] eco12_out_data_${bit}_hold]
  $data disconnect
  $data connect $held
  v12_connect $hold A0 $next
  v12_connect $hold A1 [v12_output $inst]
  v12_connect $hold S $flush
  v12_connect $hold X $held
  incr registers
}
if {$registers != 40} {
  error "v12: $registers out_data registers, not 40"
}

# Every load of test_mode but the reset synchronizers' bypass multiplexers
# moves to scan_en: the clock gates' test inputs and gated_tick's set.
set test_mode [[$block findBTerm test_mode] getNet]
set scan_en [[$block findBTerm scan_en] getNet]
set bypass 0
set moved [dict create]
foreach leaf [v12_tree_leaves $test_mode] {
  lassign $leaf iterm polarity
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {$polarity != 0} {
    error "v12: [v12_pin_name $iterm] takes test_mode inverted"
  }
  if {[string match sg13g2_mux2* $master] && $pin eq "S"} {
    incr bypass
    continue
  }
  dict incr moved "$master/$pin"
  $iterm disconnect
  $iterm connect $scan_en
}
if {$bypass != 3} {
  error "v12: $bypass bypass multiplexers on test_mode, not 3"
}
puts "v12: $registers out_data registers hold in a flush"
puts "v12: moved to scan_en: [join [lmap {name count} $moved {string cat $count " " $name}] {, }]; $bypass bypass multiplexers kept on test_mode"

write_db $::env(V12_SYNTH_OUT).odb
write_verilog $::env(V12_SYNTH_OUT)

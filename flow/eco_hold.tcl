# Hold ECO on the routed database
#
# Hold into the SRAMs' inputs comes out a few tens of ps worse on extracted wires
# than on the global routes that the earlier repair saw, and a handful of
# endpoints can miss at the fast corner. We extract the routed wires, repair
# hold with a margin that covers the gap to sign-off's minimum RC, and route
# again only the nets that the repair touched.

set block [ord::get_db_block]
set margin 0.08

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "eco: before the repair"
report_worst_slack -min -digits 3

# cell places before the repair
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

global_route -start_incremental
repair_timing -hold -hold_margin $margin -verbose
detailed_placement
check_placement

# nets of new or moved cells lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $places $name] && [dict get $places $name] == [$inst getLocation] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    dict set touched [$net getName] $net
  }
}
puts "eco: [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route {*}$::all_args

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "eco: after the repair"
report_worst_slack -min -digits 3

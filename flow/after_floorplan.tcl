# After the floorplan: the constraints checked on the synthesized netlist,
# then the scan swap.

# Any finding of check_setup (an unconstrained endpoint, an input without a
# delay, an unclocked register, a loop) stops the flow here.
sta::with_output_to_variable findings { check_setup -verbose }
if {[string trim $findings] ne ""} {
  puts $findings
  error "constraints: check_setup has findings on the synthesized netlist"
}
puts "constraints: check_setup clean"

source [file join [file dirname [info script]] scan_swap.tcl]

# Power grid: Metal1 rails, Metal5 straps east-west and TopMetal1 straps
# north-south, with the block's supply pins on TopMetal1. Signals keep to
# Metal1..Metal5.

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The rails join TopMetal1 through via stacks. Metal5 straps are kept to the
# macro grids, because pdngen leaves rails unjoined beside core straps on
# Metal5 (PDN-0178), and the standard cells need no more than the stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.0 -starts_with GROUND
# Stacks of four cuts carry a rail's current many times over, and leave
# vertical tracks free under the 4 um straps on Metal2 and Metal4.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# SRAM grids
# VDD! and VDDARRAY! each cover only part of the macro's height on Metal4,
# so the Metal5 straps over the macros are close enough for both to be
# crossed several times.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -pitch 9.0 -offset 2.0 -starts_with GROUND
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

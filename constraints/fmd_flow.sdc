# fmd constraints for synthesis and layout: functional clocks, with scan_en
# and test_mode left free so that the flow also repairs the shift paths

# clocks
create_clock -name clk_core -period 7.30 [get_ports clk_core]
create_clock -name clk_fe -period 19.53125 [get_ports clk_fe]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]

set_clock_uncertainty -setup 0.219 [get_clocks clk_core]
set_clock_uncertainty -setup 0.586 [get_clocks clk_fe]
set_clock_uncertainty -setup 1.2 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fe clk_reg}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads of the chip
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# front end
set fe_clock [at_mean_arrival clk_fe]
set fe_inputs [get_ports {fe_valid fe_i[*] fe_q[*]}]
set_input_delay {*}$fe_clock -max [expr {0.45 * 19.53125}] $fe_inputs
set_input_delay {*}$fe_clock -min 0.0 $fe_inputs

# register port
set reg_clock [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_clock -max [expr {0.40 * 40.0}] $reg_inputs
set_input_delay {*}$reg_clock -min 0.0 $reg_inputs
set_output_delay {*}$reg_clock -max [expr {0.40 * 40.0}] $reg_outputs
set_output_delay {*}$reg_clock -min 0.0 $reg_outputs

# output stream and memory test
set core_clock [at_mean_arrival clk_core]
set core_inputs [get_ports {out_ready bist_en bist_sel[*] bist_port bist_addr[*] bist_we bist_re bist_wdata[*]}]
set core_outputs [get_ports {out_valid out_data[*] bist_rdata[*]}]
set_input_delay {*}$core_clock -max [expr {0.40 * 7.30}] $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max [expr {0.40 * 7.30}] $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# scan: chains 0 to 5 on clk_core, 6 on clk_fe, 7 on clk_reg
set scan_core_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_clock -max [expr {0.40 * 7.30}] $scan_core_inputs
set_input_delay {*}$core_clock -min 0.0 $scan_core_inputs
set_output_delay {*}$core_clock -max [expr {0.40 * 7.30}] $scan_core_outputs
set_output_delay {*}$core_clock -min 0.0 $scan_core_outputs
set_input_delay {*}$fe_clock -max [expr {0.40 * 19.53125}] [get_ports {scan_in[6]}]
set_input_delay {*}$fe_clock -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$fe_clock -max [expr {0.40 * 19.53125}] [get_ports {scan_out[6]}]
set_output_delay {*}$fe_clock -min 0.0 [get_ports {scan_out[6]}]
set_input_delay {*}$reg_clock -max [expr {0.40 * 40.0}] [get_ports {scan_in[7]}]
set_input_delay {*}$reg_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_clock -max [expr {0.40 * 40.0}] [get_ports {scan_out[7]}]
set_output_delay {*}$reg_clock -min 0.0 [get_ports {scan_out[7]}]

# resets
# Each reset gets a zero delay on its own domain's clock, so that the paths
# into the level synchronizers of the other domains start with an arrival.
set_input_delay {*}$core_clock 0.0 [get_ports rst_core_n]
set_input_delay {*}$fe_clock 0.0 [get_ports rst_fe_n]
set_input_delay {*}$reg_clock 0.0 [get_ports rst_reg_n]

# The resets are asynchronous to every clock and reach each domain through
# a synchronizer, so their paths are bounded to one core period instead of
# being timed against a clock, and hold is not checked.
set_max_delay 7.30 -ignore_clock_latency -from [get_ports {rst_core_n rst_fe_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n rst_reg_n}]

# clock domain crossings
# The three clocks are asynchronous. Sample FIFO crossings carry Gray-coded
# pointers through synchronizers, and data words that are read only after
# their pointer has crossed, so each path is bounded to one core period.
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]

# The register port crosses by a four-phase request and acknowledge through
# synchronizers, with address and data held stable until the acknowledge,
# so each path is bounded to one core period.
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# scan_en and test_mode are still in functional operation and move only in shift, where all three
# clock ports carry the 50 ns tester clock. Into the front-end domain (its scan multiplexers and
# the sample FIFO's entry gates) they get the front-end period, not the 7.30 ns of the
# core-to-front-end crossing, which their core-referenced input delay alone nearly fills.
# The functional mode holds both by case analysis and sets fmd_test_held, so there the bound would
# match no path and is left out.
if {![info exists ::fmd_test_held] && ![info exists ::fmd_scan_en_timed]} {
  set_max_delay 19.53125 -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks clk_fe]
}

# Release 2.0 times them in every domain instead. Each port also gets an input delay on clk_fe and
# clk_reg, so that its gate test inputs and scan enables there have setup and hold checks against
# their own tree, as on clk_core. A transition at the port is then timed once, against the
# capturing domain's clock, and its arrivals on the other two clocks are false paths there.
if {[info exists ::fmd_scan_en_timed] && ![info exists ::fmd_test_held]} {
  set test_inputs [get_ports {scan_en test_mode}]
  set_input_delay {*}$fe_clock -max [expr {0.40 * 19.53125}] -add_delay $test_inputs
  set_input_delay {*}$fe_clock -min 0.0 -add_delay $test_inputs
  set_input_delay {*}$reg_clock -max [expr {0.40 * 40.0}] -add_delay $test_inputs
  set_input_delay {*}$reg_clock -min 0.0 -add_delay $test_inputs
  set_false_path -from [get_clocks clk_core] -through $test_inputs -to [get_clocks {clk_fe clk_reg}]
  set_false_path -from [get_clocks clk_fe] -through $test_inputs -to [get_clocks {clk_core clk_reg}]
  set_false_path -from [get_clocks clk_reg] -through $test_inputs -to [get_clocks {clk_core clk_fe}]
}

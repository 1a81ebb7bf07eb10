# fmd scan shift: the tester's 20 MHz clock on every clock port

# Shift mode holds scan_en and test_mode high, so every flop loads its scan
# input, the clock gates are forced open and the reset synchronizers are
# bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# clocks
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_fe -period 50.0 [get_ports clk_fe]
create_clock -name clk_reg -period 50.0 [get_ports clk_reg]

set_clock_uncertainty -setup 1.5 [get_clocks {clk_core clk_fe clk_reg}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fe clk_reg}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads of the tester
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# front end and chain 6 on clk_fe
set fe_clock [at_mean_arrival clk_fe]
set fe_inputs [get_ports {fe_valid fe_i[*] fe_q[*] scan_in[6]}]
set_input_delay {*}$fe_clock -max 20.0 $fe_inputs
set_input_delay {*}$fe_clock -min 0.0 $fe_inputs
set_output_delay {*}$fe_clock -max 20.0 [get_ports {scan_out[6]}]
set_output_delay {*}$fe_clock -min 0.0 [get_ports {scan_out[6]}]

# register port and chain 7 on clk_reg
set reg_clock [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$reg_clock -max 20.0 $reg_inputs
set_input_delay {*}$reg_clock -min 0.0 $reg_inputs
set_output_delay {*}$reg_clock -max 20.0 $reg_outputs
set_output_delay {*}$reg_clock -min 0.0 $reg_outputs

# output stream, memory test and chains 0 to 5 on clk_core
set core_clock [at_mean_arrival clk_core]
set core_inputs [get_ports {out_ready bist_en bist_sel[*] bist_port bist_addr[*] bist_we bist_re bist_wdata[*] scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outputs [get_ports {out_valid out_data[*] bist_rdata[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_clock -max 20.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 20.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# resets
# Each reset gets a zero delay on its own domain's clock, so that the paths
# into the level synchronizers of the other domains start with an arrival.
set_input_delay {*}$core_clock 0.0 [get_ports rst_core_n]
set_input_delay {*}$fe_clock 0.0 [get_ports rst_fe_n]
set_input_delay {*}$reg_clock 0.0 [get_ports rst_reg_n]

# The tester holds the resets inactive while it shifts. They stay bounded to
# one core period as in functional mode, and hold is not checked.
set_max_delay 7.30 -ignore_clock_latency -from [get_ports {rst_core_n rst_fe_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n rst_reg_n}]

# clock domain crossings
# The three clock ports are driven by one tester clock, but each has its own
# tree. Functional crossings keep the bound of functional mode, so a path
# that shift leaves active is still limited to one core period.
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

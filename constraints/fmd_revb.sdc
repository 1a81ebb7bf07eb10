# fmd functional mode, revision B: output interface on the east edge

source constraints/fmd_func.sdc

# output stream
set_output_delay {*}$core_clock -max [expr {0.52 * 7.30}] [get_ports {out_valid out_data[*]}]
set_input_delay {*}$core_clock -max [expr {0.50 * 7.30}] [get_ports out_ready]

# front end
set_input_delay {*}$fe_clock -max [expr {0.52 * 19.53125}] $fe_inputs

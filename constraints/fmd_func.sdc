# fmd functional mode

# Scan and test controls are held low in functional operation, so the scan
# multiplexers, the forced clock gates and the reset bypasses are not timed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/fmd_flow.sdc

# scan_en and test_mode are held here, so the front-end bound that the flow gives them for
# repairing shift paths goes back to the crossing's one core period.
set_max_delay 7.30 -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks clk_fe]

# fmd functional mode

# Scan and test controls are held low in functional operation, so the scan
# multiplexers, the forced clock gates and the reset bypasses are not timed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set ::fmd_test_held 1
source constraints/fmd_flow.sdc


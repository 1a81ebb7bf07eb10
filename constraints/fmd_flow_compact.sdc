# fmd constraints for synthesis and layout of release 2.0: those of release
# 1.x (fmd_flow.sdc), with setup and hold of scan_en and test_mode timed in
# each of the three clock domains
set ::fmd_scan_en_timed 1
source constraints/fmd_flow.sdc

# fmd release 1.2: a functional ECO on release 1.1's final layout of revision A
# Release 1.2 is built and signed off at commit 859182f. In later checkouts design_v12.json names
# release 2.0's RTL, so this configuration no longer matches the layouts that make builds.
include = ["signoff/fmd.limits.toml", "signoff/fmd_coverage.toml", "signoff/fmd_power.toml"]
name = "fmd_v12"
design = "design_v12.json"
patience = 3

[vars]
flow = "build/flow"

[files]
synth = "$flow/v12-ref/fmd.v"
def = "$flow/v12/6_final.def"
gds = "$flow/v12/6_final.gds"

# Every cell of release 1.1 stays where it is, and the clock tree keeps its cells, places and
# sinks: the ECO adds three gates and rewires the clock gates' test inputs.
[frozen]
start = "$flow/results/ihp-sg13g2/fmd/base/6_final.def"
keep = ["clock_tree", "placement", "ports", "pins", "outline"]
reason = "release 1.2 is a functional ECO on release 1.1's routed layout"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/fmd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmd_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# crossings between clk_fe, clk_reg and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_write.write_gray", "u_fifo.u_read.read_gray"]
reason = "sample FIFO pointers in Gray code: one bit changes for each push or pop"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_host.request", "u_regs.core_ack"]
reason = "four-phase register handshake: request and acknowledge are levels held until answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_read.u_fe_reset_sync.stage"]
reason = "the core side's view of the front-end reset, passed back so that the write side waits until both sides are out of reset"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].data"]
reason = "FIFO words are read only from entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_host.hold_addr", "u_regs.u_host.hold_wdata", "u_regs.u_host.hold_we"]
reason = "held with the request until the acknowledge; the core takes them after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "held by the core until the request drops, but cleared at once by a core reset, which can fall while its acknowledge crosses, so that a read completed just before a core reset can be acknowledged with 0 (a fault of this release, mended in release 2.0); the register side takes it after the synchronized acknowledge"

# resets: asserted asynchronously, released through synchronizers in each domain
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "core reset port; reaches clk_fe and clk_reg through their reset synchronizers, and clk_reg also through u_regs.core_rdata, which it clears at once (see that entry)"

[[crossing]]
scheme = "reset"
from = ["rst_fe_n"]
modes = ["func"]
reason = "front-end reset port; on clk_core it is synchronized and used as a synchronous clear"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
modes = ["func"]
reason = "register-port reset; on clk_core it is synchronized and used as a synchronous clear"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register has bits above 15; the port is 32 bits wide for reads"

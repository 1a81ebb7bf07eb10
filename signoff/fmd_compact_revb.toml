# fmd release 2.0, revision B: the output interface on the north half of the east edge,
# an ECO on revision A's final compact layout
include = ["signoff/fmd_revb_ports.toml", "signoff/fmd_compact.limits.toml", "signoff/fmd_coverage.toml", "signoff/fmd_compact_power.toml"]
name = "fmd_compact_revb"
design = "design_v12.json"
# The gate-level rds runs took about an hour each beside the other revision's sign-off in run
# 053, past the time-outs that a patience of 3 gives.
patience = 6

# the flow's work folder; -D work=FOLDER judges a copy elsewhere
[vars]
work = "build/compact"

[files]
synth = "$work/synth/fmd.v"
def = "$work/revb/6_final.def"
gds = "$work/revb/6_final.gds"

# The clock tree and every cell of revision A stay where they are: the ECO
# moves the output pins and adds one buffer beside each of them.
[frozen]
start = "$work/results/ihp-sg13g2/fmd/base/6_final.def"
keep = ["clock_tree", "placement", "logic", "ports", "outline"]
reason = "revision B moves only the output interface pins; the clock tree is shared with revision A"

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
sdc = ["constraints/fmd_revb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmd_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The register port driven at the ports alone, with the host holding reg_req as long as the
# handshake allows after each write acknowledged in a core reset (doc/verification.rst,
# Mutants of release 2.0)
[[extra_bench]]
top = "fmd_ack_reset_tb"
files = ["tests/extra/fmd_ack_reset_tb.sv"]
timescale = "1ns/1ps"
defines = ["FUNCTIONAL"]
plusargs = ["+period_ns=7.3"]

# crossings between clk_fe, clk_reg and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_write.write_gray", "u_fifo.u_read.read_gray"]
reason = "sample FIFO pointers in Gray code: one bit changes for each push or pop"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_host.pending", "u_regs.core_ack"]
reason = "four-phase register handshake: request and acknowledge are levels held until answered; the request is withdrawn early only once an acknowledged access has met a core reset"

[[crossing]]
scheme = "synchroniser"
from = ["fifo_running"]
reason = "the core's running state, registered on clk_core, taken by the FIFO's write half through its own synchronizer"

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
reason = "loaded by the core only for a read, before that read's acknowledge, and held with no reset until the core takes the next access, which needs the request to drop; the register side takes it after the synchronized acknowledge, for a read only"

# resets: asserted asynchronously, released through synchronizers in each domain
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "core reset port; reaches clk_core only through two two-stage reset synchronizers, the core's, which asserts on the clock as well, and that of the output port and bist_rdata, which asserts at once; clk_fe through the reset synchronizer of the FIFO's write half and clk_reg through the register side's synchronized clear. The two on clk_core may release on different edges: the output port takes words only from the output FIFO, which stays empty until the datapath runs again, and bist_rdata's clock gate opens only for its own reset and a memory test read (make bench-bist-reset forces each release an edge late)"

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

diff -ru a/channelizer/tb_chan.sv b/channelizer/tb_chan.sv
--- a/channelizer/tb_chan.sv
+++ b/channelizer/tb_chan.sv
@@ -79,7 +79,7 @@
   logic [63:0] bist_q_bin;
 
   fmd_polyphase #(.TAPS(TAPS)) u_poly (
-    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .clk_core(clk), .unit_clock_enable(1'b1), .dp_clear(dp_clear), .mem_hold(1'b0), .running(running),
+    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .clk_core(clk), .unit_clock_enable(1'b1), .dp_clear(dp_clear), .mem_hold(1'b0), .running(running),
     .clear_active(clear_active), .clear_addr(clear_addr),
     .fifo_valid(fifo_valid), .fifo_data(fifo_data), .fifo_pop(fifo_pop),
     .coef_req(coef_req), .coef_we(coef_we), .coef_index(coef_index), .coef_wdata(coef_wdata),
@@ -89,7 +89,7 @@
   );
 
   fmd_xform u_xform (
-    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .clk_core(clk), .unit_clock_enable(1'b1), .dp_clear(dp_clear), .mem_hold(1'b0),
+    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .clk_core(clk), .unit_clock_enable(1'b1), .dp_clear(dp_clear), .mem_hold(1'b0),
     .path_valid(path_valid), .path_index(path_index), .path_re(path_re), .path_im(path_im),
     .frame_done(frame_done),
     .bin_valid(bin_valid), .bin_index(bin_index), .bin_re(bin_re), .bin_im(bin_im),
@@ -97,7 +97,7 @@
   );
 
   fmd_binbuf u_binbuf (
-    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .clk_core(clk), .unit_clock_enable(1'b1), .dp_clear(dp_clear), .mem_hold(1'b0),
+    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .clk_core(clk), .unit_clock_enable(1'b1), .dp_clear(dp_clear), .mem_hold(1'b0),
     .clear_active(clear_active), .clear_addr(clear_addr),
     .bin_valid(bin_valid), .bin_index(bin_index), .bin_re(bin_re), .bin_im(bin_im),
     .block_done(block_done), .station_bin(station_bin),
diff -ru a/control/run.sh b/control/run.sh
--- a/control/run.sh
+++ b/control/run.sh
@@ -4,7 +4,7 @@
 # BUILD_DIR to another output folder.
 set -u
 : "${BENCH_SIM:?BENCH_SIM is not set (the simulator build command, tools/tools.mk)}"
-top=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
+top=$(cd "$(dirname "$0")/../../.." && pwd)
 rtl=${FMD_RTL:-$top/rtl}
 here=$top/tests/unit/control
 out=${BUILD_DIR:-$top/build/ctrl/unit}
diff -ru a/control/tb_bist.sv b/control/tb_bist.sv
--- a/control/tb_bist.sv
+++ b/control/tb_bist.sv
@@ -33,7 +33,7 @@
     .rst_sync_n(rst_n)
   );
 
-  fmd_bist dut (.*, .test_mode(1'b0));
+  fmd_bist dut (.*, .scan_en(1'b0));
 
   int failures = 0;
   int checks = 0;
diff -ru a/control/tb_fifo.sv b/control/tb_fifo.sv
--- a/control/tb_fifo.sv
+++ b/control/tb_fifo.sv
@@ -35,6 +35,7 @@
     .rst_core_n(rst_core_n),
     .rst_core_sync_n(rst_core_sync_n),
     .test_mode(1'b0),
+    .scan_en(1'b0),
     .fe_valid(fe_valid),
     .fe_i(fe_word[27:14]),
     .fe_q(fe_word[13:0]),
diff -ru a/control/tb_macros.sv b/control/tb_macros.sv
--- a/control/tb_macros.sv
+++ b/control/tb_macros.sv
@@ -42,32 +42,32 @@
     .rst_sync_n(rst_n)
   );
 
-  fmd_bist dut (.*, .test_mode(1'b0));
+  fmd_bist dut (.*, .scan_en(1'b0));
 
   assign bist_q = q_hist | q_coef | q_xform | q_dec;
 
   // one macro of each type, functional ports idle
   fmd_sram_2p #(.WORDS(256), .BITS(32), .ID(ID_HIST1)) u_hist1 (
-    .clk(clk), .test_mode(1'b0), .clk_core(clk), .unit_clock_enable(1'b1), .mem_hold(mem_hold),
+    .clk(clk), .scan_en(1'b0), .clk_core(clk), .unit_clock_enable(1'b1), .mem_hold(mem_hold),
     .a_req(1'b0), .a_we(1'b0), .a_addr(8'd0), .a_wdata(32'd0), .a_rdata(hist_a_rdata),
     .b_req(1'b0), .b_addr(8'd0), .b_rdata(hist_b_rdata),
     .bist_bus(bist_bus), .bist_q(q_hist)
   );
 
   fmd_sram_1p #(.WORDS(256), .BITS(16), .ID(ID_COEF2)) u_coef2 (
-    .clk(clk), .test_mode(1'b0), .clk_core(clk), .unit_clock_enable(1'b1), .mem_hold(mem_hold),
+    .clk(clk), .scan_en(1'b0), .clk_core(clk), .unit_clock_enable(1'b1), .mem_hold(mem_hold),
     .req(1'b0), .we(1'b0), .addr(8'd0), .wdata(16'd0), .rdata(coef_rdata),
     .bist_bus(bist_bus), .bist_q(q_coef)
   );
 
   fmd_sram_1p #(.WORDS(64), .BITS(64), .ID(ID_XFORM0)) u_xform0 (
-    .clk(clk), .test_mode(1'b0), .clk_core(clk), .unit_clock_enable(1'b1), .mem_hold(mem_hold),
+    .clk(clk), .scan_en(1'b0), .clk_core(clk), .unit_clock_enable(1'b1), .mem_hold(mem_hold),
     .req(1'b0), .we(1'b0), .addr(6'd0), .wdata(64'd0), .rdata(xform_rdata),
     .bist_bus(bist_bus), .bist_q(q_xform)
   );
 
   fmd_sram_1p #(.WORDS(256), .BITS(64), .ID(ID_DEC0)) u_dec0 (
-    .clk(clk), .test_mode(1'b0), .clk_core(clk), .unit_clock_enable(1'b1), .mem_hold(mem_hold),
+    .clk(clk), .scan_en(1'b0), .clk_core(clk), .unit_clock_enable(1'b1), .mem_hold(mem_hold),
     .req(1'b0), .we(1'b0), .addr(8'd0), .wdata(64'd0), .rdata(dec_rdata),
     .bist_bus(bist_bus), .bist_q(q_dec)
   );
diff -ru a/control/tb_out.sv b/control/tb_out.sv
--- a/control/tb_out.sv
+++ b/control/tb_out.sv
@@ -32,7 +32,7 @@
     .rst_sync_n(rst_n)
   );
 
-  fmd_out dut (.*, .test_mode(1'b0));
+  fmd_out dut (.*, .scan_en(1'b0));
 
   int failures = 0;
   int checks = 0;
diff -ru a/control/tb_regs.sv b/control/tb_regs.sv
--- a/control/tb_regs.sv
+++ b/control/tb_regs.sv
@@ -62,7 +62,7 @@
     .rst_sync_n(rst_core_sync_n)
   );
 
-  fmd_regs #(.TAPS(TAPS)) dut (.*, .test_mode(1'b0));
+  fmd_regs #(.TAPS(TAPS)) dut (.*, .test_mode(1'b0), .scan_en(1'b0));
 
   int failures = 0;
   int checks = 0;
diff -ru a/disc/tb_disc.sv b/disc/tb_disc.sv
--- a/disc/tb_disc.sv
+++ b/disc/tb_disc.sv
@@ -36,7 +36,7 @@
   fmd_disc dut (
     .clk(clk),
     .rst_n(rst_n),
-    .test_mode(1'b0),
+    .scan_en(1'b0),
     .clk_core(clk),
     .unit_clock_enable(1'b1),
     .dp_clear(dp_clear),
diff -ru a/rds/tb_fmd_rds.sv b/rds/tb_fmd_rds.sv
--- a/rds/tb_fmd_rds.sv
+++ b/rds/tb_fmd_rds.sv
@@ -33,7 +33,7 @@
   fmd_rds dut (
     .clk(clk),
     .rst_n(rst_n),
-    .test_mode(1'b0),
+    .scan_en(1'b0),
     .clk_core(clk),
     .unit_clock_enable(1'b1),
     .dp_clear(dp_clear),
diff -ru a/stereo/tb_audio_limit.sv b/stereo/tb_audio_limit.sv
--- a/stereo/tb_audio_limit.sv
+++ b/stereo/tb_audio_limit.sv
@@ -24,7 +24,7 @@
   fmd_stereo_audio dut (
     .clk(clk),
     .rst_n(rst_n),
-    .test_mode(1'b0),
+    .scan_en(1'b0),
     .clk_core(clk),
     .unit_clock_enable(1'b1),
     .dp_clear(1'b0),
diff -ru a/stereo/tb_stereo.sv b/stereo/tb_stereo.sv
--- a/stereo/tb_stereo.sv
+++ b/stereo/tb_stereo.sv
@@ -42,7 +42,7 @@
   fmd_stereo dut (
     .clk(clk),
     .rst_n(rst_n),
-    .test_mode(1'b0),
+    .scan_en(1'b0),
     .clk_core(clk),
     .unit_clock_enable(1'b1),
     .dp_clear(dp_clear),

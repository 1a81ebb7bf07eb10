diff -ru a/fmd.sv b/fmd.sv
--- a/fmd.sv
+++ b/fmd.sv
@@ -344,6 +344,7 @@
 
   // bin buffer and station schedule
   logic group_start;
+  logic group_busy;
   logic [2:0] group;
   logic sample_req;
   logic [2:0] sample_slot;
@@ -365,6 +366,7 @@
     .bin_re(bin_re),
     .bin_im(bin_im),
     .block_done(block_done),
+    .group_busy(group_busy),
     .station_bin(station_bin),
     .group_start(group_start),
     .group(group),
@@ -416,6 +418,7 @@
     .mpx_fresh(mpx_fresh),
     .burst_done(burst_done),
     .burst_active(burst_active),
+    .group_busy(group_busy),
     .bist_bus(bist_bus),
     .bist_q(bist_q_disc)
   );
diff -ru a/fmd_binbuf.sv b/fmd_binbuf.sv
--- a/fmd_binbuf.sv
+++ b/fmd_binbuf.sv
@@ -3,7 +3,9 @@
 // Bins of frame m are written into block j = m mod 8 through port A. After block_done the six
 // stations of group j have their oldest sample (block j+1) copied into a holding register,
 // because the next frame overwrites that block while the group is still being read, and then
-// group_start is raised. The discriminator reads ages 1 to 7 through port B and age 0 from the
+// group_start is raised. A block_done that comes while the discriminator still runs the last
+// group, as after a pause, waits until that group has ended: the copy would overwrite the
+// running group's bins and holding copies. The discriminator reads ages 1 to 7 through port B and age 0 from the
 // holding register, all with a latency of three cycles.
 module fmd_binbuf (
   input  logic        clk,
@@ -20,6 +22,7 @@
   input  logic [15:0] bin_re,
   input  logic [15:0] bin_im,
   input  logic        block_done,
+  input  logic        group_busy,
   input  logic [287:0] station_bin,
   output logic        group_start,
   output logic [2:0]  group,
@@ -45,8 +48,13 @@
   logic [3:0] copy_count;
   logic       copying;
   logic       group_active;
+  logic       block_waiting;
+  logic       copy_start;
 
   assign copying = (copy_count != 4'd0);
+  // the copy of a block starts once the last group has ended; a block_done during the copy or
+  // before its group_start cannot come (assertions below)
+  assign copy_start = (block_done | block_waiting) & ~group_busy;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -55,17 +63,23 @@
       copy_count <= '0;
       group_start <= 1'b0;
       group_active <= 1'b0;
+      block_waiting <= 1'b0;
     end else if (dp_clear) begin
       write_block <= '0;
       group <= '0;
       copy_count <= '0;
       group_start <= 1'b0;
       group_active <= 1'b0;
+      block_waiting <= 1'b0;
     end else begin
       group_start <= (copy_count == COPY_LAST);
+      block_waiting <= (block_done | block_waiting) & group_busy;
       if (block_done) begin
         write_block <= write_block + 3'd1;
-        group <= write_block;
+      end
+      if (copy_start) begin
+        // the block that ended: write_block itself, or the one before it after a wait
+        group <= block_done ? write_block : write_block - 3'd1;
         copy_count <= 4'd1;
         group_active <= 1'b0;
       end else if (copying) begin
@@ -227,6 +241,10 @@
 
   assign sample_data = holding_pipe[2] ? held_sample : (high_macro_pipe[2] ? bin_b_rdata[1] : bin_b_rdata[0]);
 
+  // Blocks end at least 300 cycles apart within the rate bound of doc/interface.rst, so a
+  // block_done never meets a waiting block, a copy or its group_start.
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) block_done |-> !(block_waiting || copying || group_start));
+
   // samples are read only while a group runs
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) sample_req |-> group_active);
 
diff -ru a/fmd_bist.sv b/fmd_bist.sv
--- a/fmd_bist.sv
+++ b/fmd_bist.sv
@@ -181,7 +181,10 @@
   logic        gclk_result;
 
   fmd_clock_gate u_gate_read (.clk(clk), .enable(read_delay[2]), .scan_en(scan_en), .gclk(gclk_read));
-  fmd_clock_gate u_gate_result (.clk(clk), .enable(read_delay[3] | ~rst_n), .scan_en(scan_en), .gclk(gclk_result));
+  // bist_rdata's gate opens for its own reset, which the core's synchronizer may release an edge
+  // before or after the rest of the core: a gate held open by the core's reset would load
+  // read_data, which keeps the last memory test word, once bist_rdata leaves its reset
+  fmd_clock_gate u_gate_result (.clk(clk), .enable(read_delay[3] | ~rst_port_n), .scan_en(scan_en), .gclk(gclk_result));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ru a/fmd_disc.sv b/fmd_disc.sv
--- a/fmd_disc.sv
+++ b/fmd_disc.sv
@@ -32,6 +32,7 @@
   output logic        mpx_fresh,
   output logic        burst_done,
   output logic        burst_active,
+  output logic        group_busy,
   input  logic [fmd_pkg::BIST_BUS_BITS-1:0] bist_bus,
   output logic [63:0] bist_q
 );
@@ -49,6 +50,7 @@
   logic       burst_last;
 
   assign busy = (lead_q != 2'd0) | in_burst_q;
+  assign group_busy = busy;
   assign start = group_start & ~busy;
   assign step_last = (step_q == 3'd5);
   assign burst_last = in_burst_q & step_last & (sample_q == 4'd8);

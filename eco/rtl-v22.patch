diff -ru a/fmd.sv b/fmd.sv
--- a/fmd.sv
+++ b/fmd.sv
@@ -344,7 +344,7 @@
 
   // bin buffer and station schedule
   logic group_start;
-  logic group_busy;
+  logic group_ready;
   logic [2:0] group;
   logic sample_req;
   logic [2:0] sample_slot;
@@ -366,7 +366,7 @@
     .bin_re(bin_re),
     .bin_im(bin_im),
     .block_done(block_done),
-    .group_busy(group_busy),
+    .group_ready(group_ready),
     .station_bin(station_bin),
     .group_start(group_start),
     .group(group),
@@ -418,7 +418,7 @@
     .mpx_fresh(mpx_fresh),
     .burst_done(burst_done),
     .burst_active(burst_active),
-    .group_busy(group_busy),
+    .group_ready(group_ready),
     .bist_bus(bist_bus),
     .bist_q(bist_q_disc)
   );
diff -ru a/fmd_binbuf.sv b/fmd_binbuf.sv
--- a/fmd_binbuf.sv
+++ b/fmd_binbuf.sv
@@ -3,10 +3,11 @@
 // Bins of frame m are written into block j = m mod 8 through port A. After block_done the six
 // stations of group j have their oldest sample (block j+1) copied into a holding register,
 // because the next frame overwrites that block while the group is still being read, and then
-// group_start is raised. A block_done that comes while the discriminator still runs the last
-// group, as after a pause, waits until that group has ended: the copy would overwrite the
-// running group's bins and holding copies. The discriminator reads ages 1 to 7 through port B and age 0 from the
-// holding register, all with a latency of three cycles.
+// group_start is raised. A block_done that comes before the discriminator's group_ready, as after
+// a pause, waits for it: earlier, the copy would overwrite bins and holding copies that the
+// running group still reads, or its group_start would meet the running group. The discriminator
+// reads ages 1 to 7 through port B and age 0 from the holding register, all with a latency of
+// three cycles.
 module fmd_binbuf (
   input  logic        clk,
   input  logic        rst_n,
@@ -22,7 +23,7 @@
   input  logic [15:0] bin_re,
   input  logic [15:0] bin_im,
   input  logic        block_done,
-  input  logic        group_busy,
+  input  logic        group_ready,
   input  logic [287:0] station_bin,
   output logic        group_start,
   output logic [2:0]  group,
@@ -52,9 +53,9 @@
   logic       copy_start;
 
   assign copying = (copy_count != 4'd0);
-  // the copy of a block starts once the last group has ended; a block_done during the copy or
-  // before its group_start cannot come (assertions below)
-  assign copy_start = (block_done | block_waiting) & ~group_busy;
+  // the copy of a block starts once the last group has read its samples and ends within the copy;
+  // a block_done during the copy or before its group_start cannot come (assertions below)
+  assign copy_start = (block_done | block_waiting) & group_ready;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -73,7 +74,7 @@
       block_waiting <= 1'b0;
     end else begin
       group_start <= (copy_count == COPY_LAST);
-      block_waiting <= (block_done | block_waiting) & group_busy;
+      block_waiting <= (block_done | block_waiting) & ~group_ready;
       if (block_done) begin
         write_block <= write_block + 3'd1;
       end
diff -ru a/fmd_disc.sv b/fmd_disc.sv
--- a/fmd_disc.sv
+++ b/fmd_disc.sv
@@ -32,7 +32,7 @@
   output logic        mpx_fresh,
   output logic        burst_done,
   output logic        burst_active,
-  output logic        group_busy,
+  output logic        group_ready,
   input  logic [fmd_pkg::BIST_BUS_BITS-1:0] bist_bus,
   output logic [63:0] bist_q
 );
@@ -50,7 +50,11 @@
   logic       burst_last;
 
   assign busy = (lead_q != 2'd0) | in_burst_q;
-  assign group_busy = busy;
+  // The bin buffer's copy of the next group may start once the running group has asked for its
+  // last sample (burst cycle 39 of the sixth burst) and is at most ten cycles from its end (burst
+  // cycle 43 on): its group_start then comes eleven cycles later, in the first idle cycle at the
+  // earliest, as start needs.
+  assign group_ready = ~busy | (in_burst_q & (slot_q == 3'd5) & ((sample_q == 4'd8) | ((sample_q == 4'd7) & (step_q != 3'd0))));
   assign start = group_start & ~busy;
   assign step_last = (step_q == 3'd5);
   assign burst_last = in_burst_q & step_last & (sample_q == 4'd8);

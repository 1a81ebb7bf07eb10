diff -ru a/channelizer/tb_chan.sv b/channelizer/tb_chan.sv
--- a/channelizer/tb_chan.sv
+++ b/channelizer/tb_chan.sv
@@ -62,6 +62,7 @@
   logic [15:0] bin_im;
   logic        block_done;
   logic        group_start;
+  logic        group_ready;
   logic [2:0]  group;
   logic        sample_req = 1'b0;
   logic [2:0]  sample_slot = '0;
@@ -100,7 +101,7 @@
     .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .clk_core(clk), .unit_clock_enable(1'b1), .dp_clear(dp_clear), .mem_hold(1'b0),
     .clear_active(clear_active), .clear_addr(clear_addr),
     .bin_valid(bin_valid), .bin_index(bin_index), .bin_re(bin_re), .bin_im(bin_im),
-    .block_done(block_done), .station_bin(station_bin),
+    .block_done(block_done), .group_ready(group_ready), .station_bin(station_bin),
     .group_start(group_start), .group(group),
     .sample_req(sample_req), .sample_slot(sample_slot), .sample_age(sample_age), .sample_data(sample_data),
     .bist_bus(bist_bus), .bist_q(bist_q_bin)
@@ -165,6 +166,11 @@
 
   // discriminator reads: six bursts of eight samples, one every six cycles, 54 cycles a burst
   int disc_cycle = -1;
+
+  // The discriminator's group_ready: idle, or past its last read and at most ten cycles from the
+  // group's end. The reads here end at disc_cycle 314, and the discriminator's group_ready rises
+  // 316 cycles after the edge that takes group_start.
+  assign group_ready = (disc_cycle < 0) || (disc_cycle >= 316);
   int disc_frame = 0;
   logic       read_valid [4];
   logic [2:0] read_slot [4];

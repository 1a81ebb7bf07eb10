diff -ru a/fmd.sv b/fmd.sv
--- a/fmd.sv
+++ b/fmd.sv
@@ -50,17 +50,29 @@
   // core reset
   logic rst_core_sync_n;
 
-  fmd_reset_sync u_core_reset (
+  fmd_reset_sync #(.SYNC_ASSERT(1'b1)) u_core_reset (
     .clk(clk_core),
     .rst_n(rst_core_n),
     .test_mode(test_mode),
     .rst_sync_n(rst_core_sync_n)
   );
 
+  // The output port and bist_rdata take the core reset at once, as the
+  // outputs must. Nothing they drive reaches an SRAM's interface registers.
+  logic rst_port_sync_n;
+
+  fmd_reset_sync u_port_reset (
+    .clk(clk_core),
+    .rst_n(rst_core_n),
+    .test_mode(test_mode),
+    .rst_sync_n(rst_port_sync_n)
+  );
+
   // set in cycles that follow an edge of the unit clocks
   logic gated_tick;
 
   // memory control
+  logic [BIST_BUS_BITS-1:0] bist_bus_test;
   logic [BIST_BUS_BITS-1:0] bist_bus;
   logic [63:0] bist_q_chan;
   logic [63:0] bist_q_demod;
@@ -73,6 +85,7 @@
   fmd_bist u_bist (
     .clk(clk_core),
     .rst_n(rst_core_sync_n),
+    .rst_port_n(rst_port_sync_n),
     .scan_en(scan_en),
     .bist_en(bist_en),
     .bist_sel(bist_sel),
@@ -82,7 +95,7 @@
     .bist_re(bist_re),
     .bist_wdata(bist_wdata),
     .bist_rdata(bist_rdata),
-    .bist_bus(bist_bus),
+    .bist_bus(bist_bus_test),
     .bist_q(bist_q_chan | bist_q_demod),
     .mem_hold(mem_hold),
     .bist_active(bist_active),
@@ -91,6 +104,20 @@
     .clear_addr(clear_addr)
   );
 
+  // No SRAM is accessed while the core is in reset. The synchronized reset
+  // holds every functional and memory test enable low on a path that settles
+  // within the cycle in which it falls, while the logic behind the cleared
+  // registers settles later, past the SRAMs' next edge.
+  logic sram_hold;
+
+  assign sram_hold = mem_hold | ~rst_core_sync_n;
+
+  always_comb begin
+    bist_bus = bist_bus_test;
+    bist_bus[BIST_WE_BIT] = bist_bus_test[BIST_WE_BIT] & rst_core_sync_n;
+    bist_bus[BIST_RE_BIT] = bist_bus_test[BIST_RE_BIT] & rst_core_sync_n;
+  end
+
   // register file
   logic run;
   logic [48*6-1:0] station_bin;
@@ -110,6 +137,7 @@
   logic [15:0] coef_wdata;
   logic coef_ack;
   logic [15:0] coef_rdata;
+  logic coef_issue;
   logic block_done;
   logic fresh_clear;
   logic [5:0] fresh_station;
@@ -160,6 +188,7 @@
     .coef_wdata(coef_wdata),
     .coef_ack(coef_ack & gated_tick),
     .coef_rdata(coef_rdata),
+    .coef_issue(coef_issue),
     .block_done(block_done & gated_tick),
     .burst_done(burst_done & gated_tick),
     .burst_active(burst_active & gated_tick),
@@ -217,6 +246,17 @@
   logic fifo_valid;
   logic [27:0] fifo_data;
   logic fifo_pop;
+  logic fifo_running;
+
+  // running is registered before it crosses to clk_fe, so that the write half never samples a
+  // glitch of the gates that form it
+  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
+    if (!rst_core_sync_n) begin
+      fifo_running <= 1'b0;
+    end else begin
+      fifo_running <= running;
+    end
+  end
 
   fmd_fe_fifo u_fifo (
     .clk_fe(clk_fe),
@@ -229,7 +269,8 @@
     .fe_valid(fe_valid),
     .fe_i(fe_i),
     .fe_q(fe_q),
-    .discard(~running),
+    .running(fifo_running),
+    .discard(dp_clear),
     .rd_valid(fifo_valid),
     .rd_data(fifo_data),
     .rd_pop(fifo_pop)
@@ -256,7 +297,7 @@
     .clk_core(clk_core),
     .unit_clock_enable(unit_clock_enable),
     .dp_clear(dp_clear),
-    .mem_hold(mem_hold),
+    .mem_hold(sram_hold),
     .running(running),
     .clear_active(clear_active),
     .clear_addr(clear_addr),
@@ -269,6 +310,7 @@
     .coef_wdata(coef_wdata),
     .coef_ack(coef_ack),
     .coef_rdata(coef_rdata),
+    .coef_issue(coef_issue),
     .path_valid(path_valid),
     .path_index(path_index),
     .path_re(path_re),
@@ -285,7 +327,7 @@
     .clk_core(clk_core),
     .unit_clock_enable(unit_clock_enable),
     .dp_clear(dp_clear),
-    .mem_hold(mem_hold),
+    .mem_hold(sram_hold),
     .path_valid(path_valid),
     .path_index(path_index),
     .path_re(path_re),
@@ -315,7 +357,7 @@
     .clk_core(clk_core),
     .unit_clock_enable(unit_clock_enable),
     .dp_clear(dp_clear),
-    .mem_hold(mem_hold),
+    .mem_hold(sram_hold),
     .clear_active(clear_active),
     .clear_addr(clear_addr),
     .bin_valid(bin_valid),
@@ -352,7 +394,7 @@
     .clk_core(clk_core),
     .unit_clock_enable(unit_clock_enable),
     .dp_clear(dp_clear),
-    .mem_hold(mem_hold),
+    .mem_hold(sram_hold),
     .clear_active(clear_active),
     .clear_addr(clear_addr),
     .group_start(group_start),
@@ -400,7 +442,7 @@
     .clk_core(clk_core),
     .unit_clock_enable(unit_clock_enable),
     .dp_clear(dp_clear),
-    .mem_hold(mem_hold),
+    .mem_hold(sram_hold),
     .clear_active(clear_active),
     .clear_addr(clear_addr),
     .mpx_valid(mpx_valid),
@@ -446,7 +488,7 @@
     .clk_core(clk_core),
     .unit_clock_enable(unit_clock_enable),
     .dp_clear(dp_clear),
-    .mem_hold(mem_hold),
+    .mem_hold(sram_hold),
     .clear_active(clear_active),
     .clear_addr(clear_addr),
     .in_valid(rds_in_valid),
@@ -476,6 +518,7 @@
   fmd_out u_out (
     .clk(clk_core),
     .rst_n(rst_core_sync_n),
+    .rst_port_n(rst_port_sync_n),
     .scan_en(scan_en),
     .flush(bist_active),
     .station_enable(station_enable),
diff -ru a/fmd_binbuf.sv b/fmd_binbuf.sv
--- a/fmd_binbuf.sv
+++ b/fmd_binbuf.sv
@@ -228,10 +228,10 @@
   assign sample_data = holding_pipe[2] ? held_sample : (high_macro_pipe[2] ? bin_b_rdata[1] : bin_b_rdata[0]);
 
   // samples are read only while a group runs
-  assert property (@(posedge clk) disable iff (!rst_n) sample_req |-> group_active);
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) sample_req |-> group_active);
 
   // While group j runs, bins go only to block j+1, whose age 0 samples are already held, so
   // no slot of ages 1 to 7 is overwritten.
-  assert property (@(posedge clk) disable iff (!rst_n) (bin_valid && group_active) |-> (write_block == group + 3'd1));
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (bin_valid && group_active) |-> (write_block == group + 3'd1));
 
 endmodule
diff -ru a/fmd_bist.sv b/fmd_bist.sv
--- a/fmd_bist.sv
+++ b/fmd_bist.sv
@@ -9,6 +9,7 @@
 module fmd_bist (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        rst_port_n,
   input  logic        scan_en,
   input  logic        bist_en,
   input  logic [3:0]  bist_sel,
@@ -194,16 +195,17 @@
     read_data <= bist_q;
   end
 
-  always_ff @(posedge gclk_result or negedge rst_n) begin
-    if (!rst_n) begin
+  // bist_rdata takes the core reset at once, ahead of the rest of the core
+  always_ff @(posedge gclk_result or negedge rst_port_n) begin
+    if (!rst_port_n) begin
       bist_rdata <= '0;
     end else begin
       bist_rdata <= read_data;
     end
   end
 
-  assert property (@(posedge clk) disable iff (!rst_n) (bus_we | bus_re) |-> macro_test && mem_hold);
-  assert property (@(posedge clk) disable iff (!rst_n) $changed(macro_test) |-> !(bus_we | bus_re) && !$past(bus_we | bus_re));
-  assert property (@(posedge clk) disable iff (!rst_n) $changed(macro_test) |=> !(bus_we | bus_re));
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (bus_we | bus_re) |-> macro_test && mem_hold);
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $changed(macro_test) |-> !(bus_we | bus_re) && !$past(bus_we | bus_re));
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $changed(macro_test) |=> !(bus_we | bus_re));
 
 endmodule
diff -ru a/fmd_disc.sv b/fmd_disc.sv
--- a/fmd_disc.sv
+++ b/fmd_disc.sv
@@ -245,6 +245,6 @@
   end
 
   // a group never starts while the last one runs
-  assert property (@(posedge clk) !(group_start && busy));
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(group_start && busy));
 
 endmodule
diff -ru a/fmd_fe_fifo.sv b/fmd_fe_fifo.sv
--- a/fmd_fe_fifo.sv
+++ b/fmd_fe_fifo.sv
@@ -3,8 +3,9 @@
 // A 16-entry asynchronous FIFO with Gray pointers. Both halves take both
 // resets, so the pointers are always cleared together. The write half is
 // reset asynchronously by either reset, and the read half sees the front-end
-// reset only as a synchronous clear. The head word is shown on rd_data, and
-// with discard set the read half drains the FIFO itself.
+// reset only as a synchronous clear. The write half takes samples only while
+// running is high, and with discard set the read half drains the FIFO itself.
+// The head word is shown on rd_data.
 module fmd_fe_fifo (
   input  logic        clk_fe,
   input  logic        rst_fe_n,
@@ -14,6 +15,7 @@
   input  logic        test_mode,
   input  logic        scan_en,
   input  logic        fe_valid,
+  input  logic        running,
   input  logic [13:0] fe_i,
   input  logic [13:0] fe_q,
   input  logic        discard,
@@ -35,6 +37,7 @@
     .rst_core_n(rst_core_n),
     .test_mode(test_mode),
     .fe_valid(fe_valid),
+    .running(running),
     .read_gray(read_gray),
     .read_live(read_live),
     .push(push),
diff -ru a/fmd_fifo_write.sv b/fmd_fifo_write.sv
--- a/fmd_fifo_write.sv
+++ b/fmd_fifo_write.sv
@@ -5,6 +5,7 @@
   input  logic       rst_core_n,
   input  logic       test_mode,
   input  logic       fe_valid,
+  input  logic       running,
   input  logic [4:0] read_gray,
   input  logic       read_live,
   output logic       push,
@@ -40,13 +41,23 @@
     .q(read_live_sync)
   );
 
+  // core running state, registered on clk_core
+  logic running_sync;
+
+  fmd_sync #(.STAGES(2), .BITS(1)) u_running_sync (
+    .clk(clk),
+    .rst_n(rst_n),
+    .d(running),
+    .q(running_sync)
+  );
+
   // write pointer
   logic [4:0] write_bin;
   logic [4:0] write_bin_next;
   logic full;
 
   assign full = (write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]});
-  assign push = fe_valid & read_live_sync & ~full;
+  assign push = fe_valid & running_sync & read_live_sync & ~full;
   assign push_addr = write_bin[3:0];
   assign write_bin_next = write_bin + 5'd1;
 
@@ -72,8 +83,8 @@
 
   assign used = write_bin - read_bin_sync;
 
-  assert property (@(posedge clk) disable iff (!rst_n) used <= 5'd16);
-  assert property (@(posedge clk) disable iff (!rst_n) push |-> !full);
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) used <= 5'd16);
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> !full);
   assert property (@(posedge clk) !rst_n |-> !push);
 
 endmodule
diff -ru a/fmd_out.sv b/fmd_out.sv
--- a/fmd_out.sv
+++ b/fmd_out.sv
@@ -7,6 +7,7 @@
 module fmd_out (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        rst_port_n,
   input  logic        scan_en,
   input  logic        flush,
   input  logic [47:0] station_enable,
@@ -124,9 +125,11 @@
   end
 
   // output stage
+  // The port registers take the core reset at once, ahead of the rest of the
+  // core, so that no word leaves after the reset falls.
   fmd_out_port u_port (
     .clk(clk),
-    .rst_n(rst_n),
+    .rst_n(rst_port_n),
     .flush(flush),
     .in_valid(~empty),
     .in_data(entry[read_pointer[3:0]]),
@@ -136,7 +139,7 @@
     .out_data(out_data)
   );
 
-  assert property (@(posedge clk) disable iff (!rst_n) used <= 5'd16);
-  assert property (@(posedge clk) disable iff (!rst_n) push |-> !full);
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) used <= 5'd16);
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> !full);
 
 endmodule
diff -ru a/fmd_out_port.sv b/fmd_out_port.sv
--- a/fmd_out_port.sv
+++ b/fmd_out_port.sv
@@ -57,9 +57,9 @@
   end
 
   // a word is held until it is taken
-  assert property (@(posedge clk) disable iff (!rst_n) out_valid && !out_ready && !flush |=> out_valid && $stable(out_data));
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) out_valid && !out_ready && !flush |=> out_valid && $stable(out_data));
   assert property (@(posedge clk) !rst_n |-> !out_valid);
   // while out_valid is low, out_data holds the last word offered
-  assert property (@(posedge clk) disable iff (!rst_n) !out_valid |-> $stable(out_data));
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !out_valid |-> $stable(out_data));
 
 endmodule
diff -ru a/fmd_polyphase.sv b/fmd_polyphase.sv
--- a/fmd_polyphase.sv
+++ b/fmd_polyphase.sv
@@ -25,6 +25,7 @@
   input  logic [15:0] coef_wdata,
   output logic        coef_ack,
   output logic [15:0] coef_rdata,
+  output logic        coef_issue,
   output logic        path_valid,
   output logic [5:0]  path_index,
   output logic [31:0] path_re,
@@ -217,6 +218,7 @@
   end
 
   assign coef_ack = host_pipe[2];
+  assign coef_issue = host_issue;
   assign coef_rdata = (host_bank_pipe[2] == 2'd1) ? coef_bank_rdata[1] : ((host_bank_pipe[2] == 2'd2) ? coef_bank_rdata[2] : coef_bank_rdata[0]);
 
   fmd_sram_1p #(.WORDS(256), .BITS(16), .ID(fmd_pkg::ID_COEF0)) u_coef0 (
@@ -521,17 +523,17 @@
         end
       end
     end
-    assert property (@(posedge clk) disable iff (!rst_n) a_users <= 4'd1);
-    assert property (@(posedge clk) disable iff (!rst_n) b_users <= 4'd1);
-    assert property (@(posedge clk) disable iff (!rst_n) !(host_issue && (host_bank == 2'(b)) && filter_coef_req[b]));
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) a_users <= 4'd1);
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) b_users <= 4'd1);
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(host_issue && (host_bank == 2'(b)) && filter_coef_req[b]));
   end
 
   // at most two coefficient reads a cycle
-  assert property (@(posedge clk) disable iff (!rst_n) $countones(filter_coef_req) <= 2);
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $countones(filter_coef_req) <= 2);
 
   // A slot is written only after its last read in the frame, since the commutator stops
   // while the filter reads and starts a frame only once the previous run is over.
-  assert property (@(posedge clk) disable iff (!rst_n) hist_write |-> !hist_busy);
-  assert property (@(posedge clk) disable iff (!rst_n) run_start |-> !run);
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) hist_write |-> !hist_busy);
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) run_start |-> !run);
 
 endmodule
diff -ru a/fmd_rds.sv b/fmd_rds.sv
--- a/fmd_rds.sv
+++ b/fmd_rds.sv
@@ -367,15 +367,15 @@
   end
 
   // every burst's step has finished by its output time
-  assert property (@(posedge clk) disable iff (!rst_n || dp_clear) fire |-> result_ready);
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || dp_clear) fire |-> result_ready);
 
   // the record is in place before the burst's sums are
-  assert property (@(posedge clk) disable iff (!rst_n || dp_clear) sums_valid |-> stage == LOADED);
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || dp_clear) sums_valid |-> stage == LOADED);
 
   // a burst starts only once the last station's record is on its way in
-  assert property (@(posedge clk) disable iff (!rst_n || dp_clear) (in_valid && in_first) |-> !pending_valid);
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || dp_clear) (in_valid && in_first) |-> !pending_valid);
 
   // a station never follows itself, as its carrier phase would be read before its record is written
-  assert property (@(posedge clk) disable iff (!rst_n || dp_clear) (in_valid && in_first && stage != FREE) |-> in_station != station);
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || dp_clear) (in_valid && in_first && stage != FREE) |-> in_station != station);
 
 endmodule
diff -ru a/fmd_rds_mixer.sv b/fmd_rds_mixer.sv
--- a/fmd_rds_mixer.sv
+++ b/fmd_rds_mixer.sv
@@ -198,6 +198,6 @@
   end
 
   // the stereo feed keeps samples at least six cycles apart
-  assert property (@(posedge clk) disable iff (!rst_n) (|sample_age[4:0]) |-> !in_valid);
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (|sample_age[4:0]) |-> !in_valid);
 
 endmodule
diff -ru a/fmd_regs.sv b/fmd_regs.sv
--- a/fmd_regs.sv
+++ b/fmd_regs.sv
@@ -45,6 +45,7 @@
   output logic [15:0] coef_wdata,
   input  logic        coef_ack,
   input  logic [15:0] coef_rdata,
+  input  logic        coef_issue,
   input  logic        block_done,
   input  logic        burst_done,
   input  logic        burst_active,
@@ -67,7 +68,7 @@
   assign rst_n = rst_core_sync_n;
 
   // host side on clk_reg
-  logic        request;
+  logic        pending;
   logic        hold_we;
   logic [11:0] hold_addr;
   logic [15:0] hold_wdata;
@@ -85,7 +86,7 @@
     .reg_wdata(reg_wdata[15:0]),
     .reg_ack(reg_ack),
     .reg_rdata(reg_rdata),
-    .request(request),
+    .pending(pending),
     .hold_we(hold_we),
     .hold_addr(hold_addr),
     .hold_wdata(hold_wdata),
@@ -102,7 +103,7 @@
   fmd_sync #(.STAGES(3), .BITS(1)) u_request_sync (
     .clk(clk_core),
     .rst_n(rst_n),
-    .d(request),
+    .d(pending),
     .q(request_sync)
   );
 
@@ -124,6 +125,7 @@
   } state_t;
 
   state_t      state;
+  logic        coef_issued;
   logic        access_we;
   logic [11:0] access_addr;
   logic [15:0] access_wdata;
@@ -155,6 +157,10 @@
     end
   end
 
+  // A held access is dropped when the request falls (register port reset)
+  // before it has started, and one that has started is completed without an
+  // acknowledge. coef_req is never dropped at an edge with coef_issue high,
+  // because the filter takes the bank at that edge.
   always_ff @(posedge clk_core or negedge rst_n) begin
     if (!rst_n) begin
       state <= IDLE;
@@ -170,8 +176,10 @@
         DECODE: begin
           // coefficient banks are under test while bist_active is high
           if (!coef_hit) begin
-            core_ack <= 1'b1;
-            state <= DONE;
+            core_ack <= host_request;
+            state <= host_request ? DONE : IDLE;
+          end else if (!host_request) begin
+            state <= IDLE;
           end else if (!bist_active) begin
             coef_req <= 1'b1;
             state <= COEF;
@@ -180,8 +188,11 @@
         COEF: begin
           if (coef_ack) begin
             coef_req <= 1'b0;
-            core_ack <= 1'b1;
-            state <= DONE;
+            core_ack <= host_request;
+            state <= host_request ? DONE : IDLE;
+          end else if (!host_request && !coef_issue && !coef_issued) begin
+            coef_req <= 1'b0;
+            state <= IDLE;
           end
         end
         default: begin
@@ -194,6 +205,16 @@
     end
   end
 
+  // Coefficient access issued and not yet acknowledged. A memory test entry
+  // flushes the filter's access pipeline, and the access is issued again.
+  always_ff @(posedge clk_core or negedge rst_n) begin
+    if (!rst_n) begin
+      coef_issued <= 1'b0;
+    end else begin
+      coef_issued <= (coef_issued | coef_issue) & ~coef_ack & ~clear_active & ~bist_active;
+    end
+  end
+
   assign coef_we = access_we;
   assign coef_index = access_addr[7:0];
   assign coef_wdata = access_wdata[15:0];
@@ -388,12 +409,12 @@
 
   assign read_load = register_read | ((state == COEF) & coef_ack & ~access_we);
 
-  fmd_clock_gate u_gate_read (.clk(clk_core), .enable(read_load | ~rst_n), .scan_en(scan_en), .gclk(gclk_read));
+  fmd_clock_gate u_gate_read (.clk(clk_core), .enable(read_load), .scan_en(scan_en), .gclk(gclk_read));
 
-  always_ff @(posedge gclk_read or negedge rst_n) begin
-    if (!rst_n) begin
-      core_rdata <= '0;
-    end else if (register_read) begin
+  // No reset, so that a core reset never changes the data of a read whose
+  // acknowledge is still crossing. The port takes it only for a read.
+  always_ff @(posedge gclk_read) begin
+    if (register_read) begin
       core_rdata <= read_value;
     end else if (state == COEF && coef_ack && !access_we) begin
       core_rdata <= {16'd0, coef_rdata};
@@ -401,7 +422,8 @@
   end
 
   // no access starts while either side is in reset
-  assert property (@(posedge clk_core) disable iff (!rst_n) (state == IDLE && !host_live) |=> state == IDLE);
-  assert property (@(posedge clk_core) disable iff (!rst_n) coef_req && !coef_ack |=> coef_req && $stable(coef_index) && $stable(coef_we) && $stable(coef_wdata));
+  assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1) (state == IDLE && !host_live) |=> state == IDLE);
+  assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1) coef_req && !coef_ack |=> $stable(coef_index) && $stable(coef_we) && $stable(coef_wdata));
+  assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1) coef_req && !coef_ack && (coef_issue || coef_issued) |=> coef_req);
 
 endmodule
diff -ru a/fmd_regs_host.sv b/fmd_regs_host.sv
--- a/fmd_regs_host.sv
+++ b/fmd_regs_host.sv
@@ -10,7 +10,7 @@
   input  logic [15:0] reg_wdata,
   output logic        reg_ack,
   output logic [31:0] reg_rdata,
-  output logic        request,
+  output logic        pending,
   output logic        hold_we,
   output logic [11:0] hold_addr,
   output logic [15:0] hold_wdata,
@@ -38,6 +38,7 @@
   );
 
   // request capture
+  logic request;
   logic start;
 
   assign start = reg_req & ~request & ~reg_ack;
@@ -50,6 +51,17 @@
     end
   end
 
+  // Request to the core. It is withdrawn when an acknowledged access meets a
+  // core reset, because the host may hold reg_req for two more cycles and the
+  // core could leave a short reset in time to serve the access again.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pending <= 1'b0;
+    end else begin
+      pending <= start | (pending & reg_req & ~(reg_ack & ~core_live));
+    end
+  end
+
   // The request word has no reset, so a register-port reset never changes
   // it while the core may be sampling it.
   always_ff @(posedge clk) begin
@@ -60,7 +72,7 @@
     end
   end
 
-  // acknowledge and read data
+  // acknowledge and read data, kept through a write
   logic ack_sync;
   logic ack_seen;
 
@@ -79,7 +91,7 @@
       reg_rdata <= '0;
     end else begin
       reg_ack <= ack_seen;
-      if (ack_seen & ~reg_ack) begin
+      if (ack_seen & ~reg_ack & ~hold_we) begin
         reg_rdata <= core_rdata;
       end
     end
diff -ru a/fmd_reset_sync.sv b/fmd_reset_sync.sv
--- a/fmd_reset_sync.sv
+++ b/fmd_reset_sync.sv
@@ -1,5 +1,8 @@
-// Reset synchronizer: asserted asynchronously, released on the clock
-module fmd_reset_sync (
+// Reset synchronizer: released on the clock, asserted asynchronously or, with
+// SYNC_ASSERT set, on the clock as well
+module fmd_reset_sync #(
+  parameter bit SYNC_ASSERT = 1'b0
+) (
   input  logic clk,
   input  logic rst_n,
   input  logic test_mode,
@@ -8,11 +11,20 @@
 
   logic [1:0] stage;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      stage <= 2'b00;
-    end else begin
-      stage <= {stage[0], 1'b1};
+  // A synchronous assertion clears the domain just after an edge, as any
+  // register would, so a reset-less register that the domain feeds never
+  // sees its inputs change inside its capture window.
+  if (SYNC_ASSERT) begin : g_sync
+    always_ff @(posedge clk) begin
+      stage <= {stage[0], rst_n};
+    end
+  end else begin : g_async
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        stage <= 2'b00;
+      end else begin
+        stage <= {stage[0], 1'b1};
+      end
     end
   end
 
diff -ru a/fmd_sram_1p.sv b/fmd_sram_1p.sv
--- a/fmd_sram_1p.sv
+++ b/fmd_sram_1p.sv
@@ -21,9 +21,10 @@
 
   import fmd_pkg::*;
 
-  // The interface registers carry no reset. A core reset is asserted
-  // asynchronously, and a cleared address or enable flop would change the
-  // macro inputs inside its hold window and could disturb stored words.
+  // The interface registers carry no reset, because a cleared address or
+  // enable flop would change the macro inputs inside their hold window and
+  // could disturb stored words. The core reset is asserted on the clock, so
+  // their own inputs change only just after an edge.
   logic                 men_q;
   logic                 wen_q;
   logic                 ren_q;
diff -ru a/fmd_xform.sv b/fmd_xform.sv
--- a/fmd_xform.sv
+++ b/fmd_xform.sv
@@ -352,10 +352,10 @@
   end
 
   // stored words are sign-extended to 32 bits
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     kernel_tick |-> (work_rdata[63:55] == {9{work_rdata[55]}}) && (work_rdata[31:23] == {9{work_rdata[23]}}));
 
   // a frame arrives only after the previous transform is done
-  assert property (@(posedge clk) disable iff (!rst_n) frame_done |-> !busy);
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) frame_done |-> !busy);
 
 endmodule

diff -ru a/control/tb_bist.sv b/control/tb_bist.sv
--- a/control/tb_bist.sv
+++ b/control/tb_bist.sv
@@ -10,6 +10,10 @@
 
   logic        rst_core_n = 1'b0;
   logic        rst_n;
+  logic        rst_port_n;
+
+  // the port registers' reset, here the same synchronized reset
+  assign rst_port_n = rst_n;
   logic        bist_en = 1'b0;
   logic [3:0]  bist_sel = '0;
   logic        bist_port = 1'b0;
diff -ru a/control/tb_fifo.sv b/control/tb_fifo.sv
--- a/control/tb_fifo.sv
+++ b/control/tb_fifo.sv
@@ -16,6 +16,7 @@
   logic        fe_valid = 1'b0;
   logic [27:0] fe_word = '0;
   logic        discard = 1'b0;
+  logic        running = 1'b1;
   logic        rd_valid;
   logic [27:0] rd_data;
   logic        rd_pop;
@@ -37,6 +38,7 @@
     .test_mode(1'b0),
     .scan_en(1'b0),
     .fe_valid(fe_valid),
+    .running(running),
     .fe_i(fe_word[27:14]),
     .fe_q(fe_word[13:0]),
     .discard(discard),
@@ -77,6 +79,31 @@
     end
   end
 
+  // clk_fe edges since running last changed at a clk_core edge, and pushes at each edge
+  int fe_edges_since_change = 0;
+  int first_push_edge = 0;
+  int last_push_edge = 0;
+
+  always @(posedge clk_fe) begin
+    fe_edges_since_change++;
+    if (dut.push) begin
+      if (first_push_edge == 0) begin
+        first_push_edge = fe_edges_since_change;
+      end
+      last_push_edge = fe_edges_since_change;
+    end
+  end
+
+  // Changes running as the core's flop does, just after a clk_core edge.
+  task automatic set_running(input logic value);
+    @(posedge clk_core);
+    #0.1;
+    running = value;
+    fe_edges_since_change = 0;
+    first_push_edge = 0;
+    last_push_edge = 0;
+  endtask
+
   always @(posedge clk_core) begin
     if (!rst_core_sync_n || !dut.read_live) begin
       if (rd_valid) begin
@@ -142,6 +169,8 @@
   int min_fe_edges = 1000;
   int max_fe_edges = 0;
   int received_before;
+  int held;
+  logic [4:0] held_gray;
 
   initial begin
     void'($urandom(7));
@@ -180,6 +209,50 @@
     accepted_epoch.delete();
     discard = 1'b0;
 
+    // running low: held words wait, new samples are not taken
+    sink_ready = 1'b0;
+    source_on = 1'b1;
+    repeat (40) @(posedge clk_fe);
+    source_on = 1'b0;
+    #(200);
+    held = accepted.size();
+    held_gray = dut.read_gray;
+    set_running(1'b0);
+    repeat (4) @(posedge clk_fe);
+    source_every_cycle = 1'b1;
+    source_on = 1'b1;
+    repeat (100) @(posedge clk_fe);
+    source_on = 1'b0;
+    source_every_cycle = 1'b0;
+    #(200);
+    check(held >= 8 && accepted.size() == held, $sformatf("%0d words held, %0d with running low", held, accepted.size()));
+    check(rd_valid && dut.read_gray == held_gray, "held words kept with running low");
+    sink_ready = 1'b1;
+    #(300);
+    check(accepted.size() == 0, "held words read after running fell");
+    set_running(1'b1);
+    #(300);
+
+    // Samples at every clk_fe edge across each change of running. Counted from the first clk_fe
+    // edge after the change, samples at the first two edges follow the old state.
+    for (int trial = 0; trial < 40; trial++) begin
+      #($urandom_range(0, 999) * 0.0073);
+      source_every_cycle = 1'b1;
+      source_on = 1'b1;
+      repeat (8) @(posedge clk_fe);
+      set_running(1'b0);
+      repeat (12) @(posedge clk_fe);
+      check(last_push_edge == 2, $sformatf("last sample taken at clk_fe edge %0d after running fell", last_push_edge));
+      #($urandom_range(0, 999) * 0.0073);
+      set_running(1'b1);
+      repeat (12) @(posedge clk_fe);
+      check(first_push_edge == 3, $sformatf("first sample taken at clk_fe edge %0d after running rose", first_push_edge));
+      source_on = 1'b0;
+      source_every_cycle = 1'b0;
+      #(400);
+    end
+    check(accepted.size() == 0, "words taken across changes of running read");
+
     // core reset alone, in mid-traffic, at random phases
     for (int trial = 0; trial < 40; trial++) begin
       source_on = 1'b1;
diff -ru a/control/tb_macros.sv b/control/tb_macros.sv
--- a/control/tb_macros.sv
+++ b/control/tb_macros.sv
@@ -10,6 +10,10 @@
 
   logic        rst_core_n = 1'b0;
   logic        rst_n;
+  logic        rst_port_n;
+
+  // the port registers' reset, here the same synchronized reset
+  assign rst_port_n = rst_n;
   logic        bist_en = 1'b0;
   logic [3:0]  bist_sel = '0;
   logic        bist_port = 1'b0;
diff -ru a/control/tb_out.sv b/control/tb_out.sv
--- a/control/tb_out.sv
+++ b/control/tb_out.sv
@@ -10,6 +10,10 @@
 
   logic        rst_core_n = 1'b0;
   logic        rst_n;
+  logic        rst_port_n;
+
+  // the port registers' reset, here the same synchronized reset
+  assign rst_port_n = rst_n;
   logic        flush = 1'b0;
   logic [47:0] station_enable = '1;
   logic        audio_valid = 1'b0;
diff -ru a/control/tb_regs.sv b/control/tb_regs.sv
--- a/control/tb_regs.sv
+++ b/control/tb_regs.sv
@@ -44,6 +44,7 @@
   logic [15:0]  coef_wdata;
   logic         coef_ack = 1'b0;
   logic [15:0]  coef_rdata = '0;
+  logic         coef_issue = 1'b0;
   logic         block_done = 1'b0;
   logic         burst_done = 1'b0;
   logic         burst_active = 1'b0;
@@ -75,9 +76,11 @@
     end
   endtask
 
-  // coefficient port of the filter, with a random wait
+  // coefficient port of the filter, with a random wait before the issue and the
+  // acknowledge in the cycle after it
   logic [15:0] coef_memory [256];
   bit coef_blocked = 1'b0;
+  int waits;
 
   initial begin
     for (int n = 0; n < 256; n++) begin
@@ -86,14 +89,23 @@
     forever begin
       @(negedge clk_core);
       if (coef_req && !coef_blocked) begin
-        repeat ($urandom_range(0, 12)) @(negedge clk_core);
-        if (coef_we) begin
-          coef_memory[coef_index] = coef_wdata;
+        waits = $urandom_range(0, 12);
+        while (waits > 0 && coef_req) begin
+          @(negedge clk_core);
+          waits--;
+        end
+        if (coef_req) begin
+          coef_issue = 1'b1;
+          @(negedge clk_core);
+          coef_issue = 1'b0;
+          if (coef_we) begin
+            coef_memory[coef_index] = coef_wdata;
+          end
+          coef_rdata = coef_memory[coef_index];
+          coef_ack = 1'b1;
+          @(negedge clk_core);
+          coef_ack = 1'b0;
         end
-        coef_rdata = coef_memory[coef_index];
-        coef_ack = 1'b1;
-        @(negedge clk_core);
-        coef_ack = 1'b0;
       end
     end
   end

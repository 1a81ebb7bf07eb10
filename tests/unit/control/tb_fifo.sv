// Unit bench: sample FIFO crossing
`timescale 1ns/1ps
module tb_fifo;

  logic clk_fe = 1'b0;
  logic clk_core = 1'b0;
  real fe_half = 9.765625;
  real core_half = 3.65;

  always #(fe_half) clk_fe = ~clk_fe;
  always #(core_half) clk_core = ~clk_core;

  logic        rst_fe_n = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_core_sync_n;
  logic        fe_valid = 1'b0;
  logic [27:0] fe_word = '0;
  logic        discard = 1'b0;
  logic        rd_valid;
  logic [27:0] rd_data;
  logic        rd_pop;
  logic        sink_ready = 1'b1;

  fmd_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .test_mode(1'b0),
    .rst_sync_n(rst_core_sync_n)
  );

  fmd_fe_fifo dut (
    .clk_fe(clk_fe),
    .rst_fe_n(rst_fe_n),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_core_sync_n(rst_core_sync_n),
    .test_mode(1'b0),
    .fe_valid(fe_valid),
    .fe_i(fe_word[27:14]),
    .fe_q(fe_word[13:0]),
    .discard(discard),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_pop(rd_pop)
  );

  assign rd_pop = rd_valid & sink_ready;

  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // accepted words, in write order, tagged with the reset epoch
  logic [27:0] accepted [$];
  int          accepted_epoch [$];
  int          epoch = 0;
  int          received = 0;
  int          lost = 0;

  always @(posedge clk_fe) begin
    if (dut.push) begin
      accepted.push_back(fe_word);
      accepted_epoch.push_back(epoch);
    end
    if (!rst_fe_n || !rst_core_n || !dut.read_live) begin
      if (dut.push) begin
        check(1'b0, "sample taken while a side is in reset");
      end
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_sync_n || !dut.read_live) begin
      if (rd_valid) begin
        check(1'b0, "rd_valid while the read side is in reset");
      end
    end
    if (rd_valid && rd_pop) begin
      while (accepted.size() > 0 && accepted[0] != rd_data && accepted_epoch[0] < epoch) begin
        void'(accepted.pop_front());
        void'(accepted_epoch.pop_front());
        lost++;
      end
      check(accepted.size() > 0 && accepted[0] == rd_data, $sformatf("read %h out of order", rd_data));
      if (accepted.size() > 0) begin
        void'(accepted.pop_front());
        void'(accepted_epoch.pop_front());
      end
      received++;
    end
  end

  // 12.8 MS/s source, one sample every fourth clk_fe cycle
  bit source_on = 1'b0;
  bit source_every_cycle = 1'b0;
  int phase = 0;

  always @(posedge clk_fe) begin
    if (source_on) begin
      phase <= (phase + 1) % 4;
      if (source_every_cycle || phase == 0) begin
        fe_valid <= 1'b1;
        fe_word <= fe_word + 28'd1;
      end else begin
        fe_valid <= 1'b0;
      end
    end else begin
      fe_valid <= 1'b0;
    end
  end

  // edges of clk_fe from a release to the first sample taken
  task automatic first_take(output int edges);
    edges = 0;
    source_every_cycle = 1'b1;
    source_on = 1'b1;
    forever begin
      @(posedge clk_fe);
      edges++;
      if (dut.push) begin
        break;
      end
      if (edges > 40) begin
        break;
      end
    end
    source_on = 1'b0;
    source_every_cycle = 1'b0;
  endtask

  int edges;
  int min_core_edges = 1000;
  int max_core_edges = 0;
  int min_fe_edges = 1000;
  int max_fe_edges = 0;
  int received_before;

  initial begin
    void'($urandom(7));

    // normal traffic
    #(200);
    rst_fe_n = 1'b1;
    rst_core_n = 1'b1;
    #(300);
    source_on = 1'b1;
    repeat (1000) @(posedge clk_fe);
    source_on = 1'b0;
    #(500);
    check(received == 250 && accepted.size() == 0, $sformatf("normal traffic: %0d of 250 received", received));

    // back-pressure: sixteen words kept, later ones not taken
    sink_ready = 1'b0;
    received_before = received;
    source_on = 1'b1;
    repeat (100) @(posedge clk_fe);
    source_on = 1'b0;
    #(200);
    check(accepted.size() == 16, $sformatf("full FIFO holds %0d words", accepted.size()));
    sink_ready = 1'b1;
    #(500);
    check(received - received_before == 16, "sixteen words read after back-pressure");

    // discard drains without rd_valid
    discard = 1'b1;
    source_on = 1'b1;
    repeat (80) @(posedge clk_fe);
    source_on = 1'b0;
    #(300);
    check(dut.read_gray == dut.write_gray, "discard drains the FIFO");
    accepted.delete();
    accepted_epoch.delete();
    discard = 1'b0;

    // core reset alone, in mid-traffic, at random phases
    for (int trial = 0; trial < 40; trial++) begin
      source_on = 1'b1;
      #($urandom_range(200, 900) * 1.0 + $urandom_range(0, 999) * 0.01);
      rst_core_n = 1'b0;
      epoch++;
      #(200.0 + $urandom_range(0, 999) * 0.013);
      source_on = 1'b0;
      #(7.0);
      rst_core_n = 1'b1;
      first_take(edges);
      min_core_edges = (edges < min_core_edges) ? edges : min_core_edges;
      max_core_edges = (edges > max_core_edges) ? edges : max_core_edges;
      #(600);
    end
    $display("core reset: first sample taken at clk_fe edge %0d to %0d after release", min_core_edges, max_core_edges);
    check(min_core_edges >= 5 && max_core_edges <= 7, "first sample after a core reset within edges 5 to 7");

    // front-end reset alone
    for (int trial = 0; trial < 40; trial++) begin
      source_on = 1'b1;
      #($urandom_range(200, 900) * 1.0 + $urandom_range(0, 999) * 0.01);
      rst_fe_n = 1'b0;
      epoch++;
      #(200.0 + $urandom_range(0, 999) * 0.013);
      source_on = 1'b0;
      #(3.0);
      rst_fe_n = 1'b1;
      first_take(edges);
      min_fe_edges = (edges < min_fe_edges) ? edges : min_fe_edges;
      max_fe_edges = (edges > max_fe_edges) ? edges : max_fe_edges;
      #(600);
    end
    $display("front-end reset: first sample taken at clk_fe edge %0d to %0d after release", min_fe_edges, max_fe_edges);
    check(min_fe_edges >= 5 && max_fe_edges <= 6, "first sample after a front-end reset within edges 5 to 6");

    // every word taken after the last reset arrives
    source_on = 1'b1;
    repeat (400) @(posedge clk_fe);
    source_on = 1'b0;
    #(500);
    check(accepted.size() == 0, "all words after the resets read");
    $display("fifo: %0d words read, %0d lost to resets", received, lost);

    $display("tb_fifo: %0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #(2_000_000);
    $display("tb_fifo: time-out");
    $display("tb_fifo: 0 passed, 1 failed");
    $finish;
  end

endmodule

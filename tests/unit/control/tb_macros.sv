// Unit bench: memory test access through the SRAM wrappers and macro models
`timescale 1ns/1ps
module tb_macros;

  import fmd_pkg::*;

  logic clk = 1'b0;

  always #3.65 clk = ~clk;

  logic        rst_core_n = 1'b0;
  logic        rst_n;
  logic        bist_en = 1'b0;
  logic [3:0]  bist_sel = '0;
  logic        bist_port = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic        bist_we = 1'b0;
  logic        bist_re = 1'b0;
  logic [63:0] bist_wdata = '0;
  logic [63:0] bist_rdata;
  logic [BIST_BUS_BITS-1:0] bist_bus;
  logic [63:0] bist_q;
  logic [63:0] q_hist;
  logic [63:0] q_coef;
  logic [63:0] q_xform;
  logic [63:0] q_dec;
  logic        mem_hold;
  logic        bist_active;
  logic        run_clear;
  logic        clear_active;
  logic [7:0]  clear_addr;
  logic [31:0] hist_a_rdata;
  logic [31:0] hist_b_rdata;
  logic [15:0] coef_rdata;
  logic [63:0] xform_rdata;
  logic [63:0] dec_rdata;

  fmd_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_core_n),
    .test_mode(1'b0),
    .rst_sync_n(rst_n)
  );

  fmd_bist dut (.*, .test_mode(1'b0));

  assign bist_q = q_hist | q_coef | q_xform | q_dec;

  // one macro of each type, functional ports idle
  fmd_sram_2p #(.WORDS(256), .BITS(32), .ID(ID_HIST1)) u_hist1 (
    .clk(clk), .test_mode(1'b0), .clk_core(clk), .unit_clock_enable(1'b1), .mem_hold(mem_hold),
    .a_req(1'b0), .a_we(1'b0), .a_addr(8'd0), .a_wdata(32'd0), .a_rdata(hist_a_rdata),
    .b_req(1'b0), .b_addr(8'd0), .b_rdata(hist_b_rdata),
    .bist_bus(bist_bus), .bist_q(q_hist)
  );

  fmd_sram_1p #(.WORDS(256), .BITS(16), .ID(ID_COEF2)) u_coef2 (
    .clk(clk), .test_mode(1'b0), .clk_core(clk), .unit_clock_enable(1'b1), .mem_hold(mem_hold),
    .req(1'b0), .we(1'b0), .addr(8'd0), .wdata(16'd0), .rdata(coef_rdata),
    .bist_bus(bist_bus), .bist_q(q_coef)
  );

  fmd_sram_1p #(.WORDS(64), .BITS(64), .ID(ID_XFORM0)) u_xform0 (
    .clk(clk), .test_mode(1'b0), .clk_core(clk), .unit_clock_enable(1'b1), .mem_hold(mem_hold),
    .req(1'b0), .we(1'b0), .addr(6'd0), .wdata(64'd0), .rdata(xform_rdata),
    .bist_bus(bist_bus), .bist_q(q_xform)
  );

  fmd_sram_1p #(.WORDS(256), .BITS(64), .ID(ID_DEC0)) u_dec0 (
    .clk(clk), .test_mode(1'b0), .clk_core(clk), .unit_clock_enable(1'b1), .mem_hold(mem_hold),
    .req(1'b0), .we(1'b0), .addr(8'd0), .wdata(64'd0), .rdata(dec_rdata),
    .bist_bus(bist_bus), .bist_q(q_dec)
  );

  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  task automatic request(input bit we, input bit re, input int id, input bit port, input int addr, input logic [63:0] data);
    bist_we = we;
    bist_re = re;
    bist_sel = 4'(id);
    bist_port = port;
    bist_addr = 8'(addr);
    bist_wdata = data;
    @(negedge clk);
    bist_we = 1'b0;
    bist_re = 1'b0;
  endtask

  // read sampled at edge n, bist_rdata checked after edge n+5
  task automatic read_check(input int id, input bit port, input int addr, input logic [63:0] expected, input string what);
    logic [63:0] previous;
    request(1'b0, 1'b1, id, port, addr, 64'd0);
    previous = bist_rdata;
    repeat (4) @(negedge clk);
    check(bist_rdata === previous, $sformatf("%s: bist_rdata held until edge n+5", what));
    @(negedge clk);
    check(bist_rdata === expected, $sformatf("%s: read %h, expected %h", what, bist_rdata, expected));
  endtask

  int ids [4] = '{ID_HIST1, ID_COEF2, ID_XFORM0, ID_DEC0};
  logic [63:0] masks [4] = '{64'hFFFF_FFFF, 64'hFFFF, '1, '1};
  logic [63:0] pattern;

  initial begin
    void'($urandom(5));
    repeat (5) @(negedge clk);
    rst_core_n = 1'b1;
    repeat (270) @(negedge clk);
    bist_en = 1'b1;
    repeat (6) @(negedge clk);

    for (int m = 0; m < 4; m++) begin
      for (int port = 0; port < 2; port++) begin
        pattern = {$urandom, $urandom};
        request(1'b1, 1'b0, ids[m], port[0], 17 + port, pattern);
        read_check(ids[m], port[0], 17 + port, pattern & masks[m], $sformatf("SRAM %0d port %0d", ids[m], port));
        read_check(ids[m], ~port[0], 17 + port, pattern & masks[m], $sformatf("SRAM %0d other port", ids[m]));
      end
    end

    bist_en = 1'b0;
    repeat (300) @(negedge clk);
    $display("tb_macros: %0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #(100_000);
    $display("tb_macros: time-out");
    $display("tb_macros: 0 passed, 1 failed");
    $finish;
  end

endmodule

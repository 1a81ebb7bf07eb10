// Stub: ports only, replaced by the unit's RTL
module fmd_polyphase #(parameter int TAPS = 6) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_clear,
  input  logic        mem_hold,
  input  logic        running,
  input  logic        clear_active,
  input  logic [7:0]  clear_addr,
  input  logic        fifo_valid,
  input  logic [27:0] fifo_data,
  output logic        fifo_pop,
  input  logic        coef_req,
  input  logic        coef_we,
  input  logic [7:0]  coef_index,
  input  logic [15:0] coef_wdata,
  output logic        coef_ack,
  output logic [15:0] coef_rdata,
  output logic        path_valid,
  output logic [5:0]  path_index,
  output logic [31:0] path_re,
  output logic [31:0] path_im,
  output logic        frame_done,
  input  logic [fmd_pkg::BIST_BUS_BITS-1:0] bist_bus,
  output logic [63:0] bist_q
);

  assign fifo_pop = '0;
  assign coef_ack = '0;
  assign coef_rdata = '0;
  assign path_valid = '0;
  assign path_index = '0;
  assign path_re = '0;
  assign path_im = '0;
  assign frame_done = '0;

  logic [63:0] bist_q_hist0;
  fmd_sram_2p #(.WORDS(256), .BITS(32), .ID(fmd_pkg::ID_HIST0)) u_hist0 (
    .clk(clk), .mem_hold(mem_hold),
    .a_req(1'b0), .a_we(1'b0), .a_addr('0), .a_wdata('0), .a_rdata(),
    .b_req(1'b0), .b_we(1'b0), .b_addr('0), .b_wdata('0), .b_rdata(),
    .bist_bus(bist_bus), .bist_q(bist_q_hist0)
  );

  logic [63:0] bist_q_hist1;
  fmd_sram_2p #(.WORDS(256), .BITS(32), .ID(fmd_pkg::ID_HIST1)) u_hist1 (
    .clk(clk), .mem_hold(mem_hold),
    .a_req(1'b0), .a_we(1'b0), .a_addr('0), .a_wdata('0), .a_rdata(),
    .b_req(1'b0), .b_we(1'b0), .b_addr('0), .b_wdata('0), .b_rdata(),
    .bist_bus(bist_bus), .bist_q(bist_q_hist1)
  );

  logic [63:0] bist_q_hist2;
  fmd_sram_2p #(.WORDS(256), .BITS(32), .ID(fmd_pkg::ID_HIST2)) u_hist2 (
    .clk(clk), .mem_hold(mem_hold),
    .a_req(1'b0), .a_we(1'b0), .a_addr('0), .a_wdata('0), .a_rdata(),
    .b_req(1'b0), .b_we(1'b0), .b_addr('0), .b_wdata('0), .b_rdata(),
    .bist_bus(bist_bus), .bist_q(bist_q_hist2)
  );

  logic [63:0] bist_q_coef0;
  fmd_sram_1p #(.WORDS(256), .BITS(16), .ID(fmd_pkg::ID_COEF0)) u_coef0 (
    .clk(clk), .mem_hold(mem_hold), .req(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(),
    .bist_bus(bist_bus), .bist_q(bist_q_coef0)
  );

  logic [63:0] bist_q_coef1;
  fmd_sram_1p #(.WORDS(256), .BITS(16), .ID(fmd_pkg::ID_COEF1)) u_coef1 (
    .clk(clk), .mem_hold(mem_hold), .req(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(),
    .bist_bus(bist_bus), .bist_q(bist_q_coef1)
  );

  logic [63:0] bist_q_coef2;
  fmd_sram_1p #(.WORDS(256), .BITS(16), .ID(fmd_pkg::ID_COEF2)) u_coef2 (
    .clk(clk), .mem_hold(mem_hold), .req(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(),
    .bist_bus(bist_bus), .bist_q(bist_q_coef2)
  );

  assign bist_q = bist_q_hist0 | bist_q_hist1 | bist_q_hist2 | bist_q_coef0 | bist_q_coef1 | bist_q_coef2;

endmodule

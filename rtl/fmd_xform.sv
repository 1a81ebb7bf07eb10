// Stub: ports only, replaced by the unit's RTL
module fmd_xform (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_clear,
  input  logic        mem_hold,
  input  logic        path_valid,
  input  logic [5:0]  path_index,
  input  logic [31:0] path_re,
  input  logic [31:0] path_im,
  input  logic        frame_done,
  output logic        bin_valid,
  output logic [5:0]  bin_index,
  output logic [15:0] bin_re,
  output logic [15:0] bin_im,
  output logic        block_done,
  input  logic [fmd_pkg::BIST_BUS_BITS-1:0] bist_bus,
  output logic [63:0] bist_q
);

  assign bin_valid = '0;
  assign bin_index = '0;
  assign bin_re = '0;
  assign bin_im = '0;
  assign block_done = '0;

  logic [63:0] bist_q_xform0;
  fmd_sram_1p #(.WORDS(64), .BITS(64), .ID(fmd_pkg::ID_XFORM0)) u_xform0 (
    .clk(clk), .mem_hold(mem_hold), .req(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(),
    .bist_bus(bist_bus), .bist_q(bist_q_xform0)
  );

  logic [63:0] bist_q_xform1;
  fmd_sram_1p #(.WORDS(64), .BITS(64), .ID(fmd_pkg::ID_XFORM1)) u_xform1 (
    .clk(clk), .mem_hold(mem_hold), .req(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(),
    .bist_bus(bist_bus), .bist_q(bist_q_xform1)
  );

  assign bist_q = bist_q_xform0 | bist_q_xform1;

endmodule

// Stub: ports only, replaced by the unit's RTL
module fmd_binbuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_clear,
  input  logic        mem_hold,
  input  logic        clear_active,
  input  logic [7:0]  clear_addr,
  input  logic        bin_valid,
  input  logic [5:0]  bin_index,
  input  logic [15:0] bin_re,
  input  logic [15:0] bin_im,
  input  logic        block_done,
  input  logic [287:0] station_bin,
  output logic        group_start,
  output logic [2:0]  group,
  input  logic        sample_req,
  input  logic [2:0]  sample_slot,
  input  logic [2:0]  sample_age,
  output logic [31:0] sample_data,
  input  logic [fmd_pkg::BIST_BUS_BITS-1:0] bist_bus,
  output logic [63:0] bist_q
);

  assign group_start = '0;
  assign group = '0;
  assign sample_data = '0;

  logic [63:0] bist_q_bin0;
  fmd_sram_2p #(.WORDS(256), .BITS(32), .ID(fmd_pkg::ID_BIN0)) u_bin0 (
    .clk(clk), .mem_hold(mem_hold),
    .a_req(1'b0), .a_we(1'b0), .a_addr('0), .a_wdata('0), .a_rdata(),
    .b_req(1'b0), .b_we(1'b0), .b_addr('0), .b_wdata('0), .b_rdata(),
    .bist_bus(bist_bus), .bist_q(bist_q_bin0)
  );

  logic [63:0] bist_q_bin1;
  fmd_sram_2p #(.WORDS(256), .BITS(32), .ID(fmd_pkg::ID_BIN1)) u_bin1 (
    .clk(clk), .mem_hold(mem_hold),
    .a_req(1'b0), .a_we(1'b0), .a_addr('0), .a_wdata('0), .a_rdata(),
    .b_req(1'b0), .b_we(1'b0), .b_addr('0), .b_wdata('0), .b_rdata(),
    .bist_bus(bist_bus), .bist_q(bist_q_bin1)
  );

  assign bist_q = bist_q_bin0 | bist_q_bin1;

endmodule

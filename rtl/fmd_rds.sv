// Stub: ports only, replaced by the unit's RTL
module fmd_rds (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_clear,
  input  logic        mem_hold,
  input  logic        clear_active,
  input  logic [7:0]  clear_addr,
  input  logic        in_valid,
  input  logic [15:0] in_mpx,
  input  logic [15:0] in_seed_phase,
  input  logic        in_pilot_present,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [5:0]  in_station,
  input  logic        in_fresh,
  input  logic [3:0]  costas_gain,
  input  logic [3:0]  timing_gain,
  output logic        rds_valid,
  output logic [5:0]  rds_station,
  output logic [15:0] rds_block,
  output logic [2:0]  rds_offset,
  output logic        sync_valid,
  output logic [5:0]  sync_station,
  output logic        sync_state,
  input  logic [fmd_pkg::BIST_BUS_BITS-1:0] bist_bus,
  output logic [63:0] bist_q
);

  assign rds_valid = '0;
  assign rds_station = '0;
  assign rds_block = '0;
  assign rds_offset = '0;
  assign sync_valid = '0;
  assign sync_station = '0;
  assign sync_state = '0;

  logic [63:0] bist_q_dec2;
  fmd_sram_1p #(.WORDS(256), .BITS(64), .ID(fmd_pkg::ID_DEC2)) u_dec2 (
    .clk(clk), .mem_hold(mem_hold), .req(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(),
    .bist_bus(bist_bus), .bist_q(bist_q_dec2)
  );

  assign bist_q = bist_q_dec2;

endmodule

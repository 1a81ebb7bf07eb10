// Stub: ports only, replaced by the unit's RTL
module fmd_stereo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_clear,
  input  logic        mem_hold,
  input  logic        clear_active,
  input  logic [7:0]  clear_addr,
  input  logic        mpx_valid,
  input  logic [15:0] mpx,
  input  logic        mpx_first,
  input  logic        mpx_last,
  input  logic [5:0]  mpx_station,
  input  logic        mpx_fresh,
  input  logic [47:0] station_deemph,
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,
  input  logic [15:0] pilot_threshold,
  output logic        audio_valid,
  output logic [5:0]  audio_station,
  output logic [15:0] audio_left,
  output logic [15:0] audio_right,
  output logic        rds_valid,
  output logic [15:0] rds_mpx,
  output logic [15:0] rds_seed_phase,
  output logic        rds_pilot_present,
  output logic        rds_first,
  output logic        rds_last,
  output logic [5:0]  rds_station,
  output logic        rds_fresh,
  output logic        pilot_valid,
  output logic [5:0]  pilot_station,
  output logic        pilot_present,
  input  logic [fmd_pkg::BIST_BUS_BITS-1:0] bist_bus,
  output logic [63:0] bist_q
);

  assign audio_valid = '0;
  assign audio_station = '0;
  assign audio_left = '0;
  assign audio_right = '0;
  assign rds_valid = '0;
  assign rds_mpx = '0;
  assign rds_seed_phase = '0;
  assign rds_pilot_present = '0;
  assign rds_first = '0;
  assign rds_last = '0;
  assign rds_station = '0;
  assign rds_fresh = '0;
  assign pilot_valid = '0;
  assign pilot_station = '0;
  assign pilot_present = '0;

  logic [63:0] bist_q_loop1;
  fmd_sram_1p #(.WORDS(64), .BITS(64), .ID(fmd_pkg::ID_LOOP1)) u_loop1 (
    .clk(clk), .mem_hold(mem_hold), .req(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(),
    .bist_bus(bist_bus), .bist_q(bist_q_loop1)
  );

  logic [63:0] bist_q_dec0;
  fmd_sram_1p #(.WORDS(256), .BITS(64), .ID(fmd_pkg::ID_DEC0)) u_dec0 (
    .clk(clk), .mem_hold(mem_hold), .req(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(),
    .bist_bus(bist_bus), .bist_q(bist_q_dec0)
  );

  logic [63:0] bist_q_dec1;
  fmd_sram_1p #(.WORDS(256), .BITS(64), .ID(fmd_pkg::ID_DEC1)) u_dec1 (
    .clk(clk), .mem_hold(mem_hold), .req(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(),
    .bist_bus(bist_bus), .bist_q(bist_q_dec1)
  );

  assign bist_q = bist_q_loop1 | bist_q_dec0 | bist_q_dec1;

endmodule

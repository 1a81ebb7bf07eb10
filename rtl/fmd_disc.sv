// Stub: ports only, replaced by the unit's RTL
module fmd_disc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_clear,
  input  logic        mem_hold,
  input  logic        clear_active,
  input  logic [7:0]  clear_addr,
  input  logic        group_start,
  input  logic [2:0]  group,
  output logic        sample_req,
  output logic [2:0]  sample_slot,
  output logic [2:0]  sample_age,
  input  logic [31:0] sample_data,
  input  logic [47:0] station_fresh,
  output logic        fresh_clear,
  output logic [5:0]  fresh_station,
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,
  output logic        mpx_valid,
  output logic [15:0] mpx,
  output logic        mpx_first,
  output logic        mpx_last,
  output logic [5:0]  mpx_station,
  output logic        mpx_fresh,
  output logic        burst_done,
  output logic        burst_active,
  input  logic [fmd_pkg::BIST_BUS_BITS-1:0] bist_bus,
  output logic [63:0] bist_q
);

  assign sample_req = '0;
  assign sample_slot = '0;
  assign sample_age = '0;
  assign fresh_clear = '0;
  assign fresh_station = '0;
  assign mpx_valid = '0;
  assign mpx = '0;
  assign mpx_first = '0;
  assign mpx_last = '0;
  assign mpx_station = '0;
  assign mpx_fresh = '0;
  assign burst_done = '0;
  assign burst_active = '0;

  logic [63:0] bist_q_loop0;
  fmd_sram_1p #(.WORDS(64), .BITS(64), .ID(fmd_pkg::ID_LOOP0)) u_loop0 (
    .clk(clk), .mem_hold(mem_hold), .req(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(),
    .bist_bus(bist_bus), .bist_q(bist_q_loop0)
  );

  assign bist_q = bist_q_loop0;

endmodule

// Stub: ports only, replaced by the unit's RTL
module fmd_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_en,
  input  logic [3:0]  bist_sel,
  input  logic        bist_port,
  input  logic [7:0]  bist_addr,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [63:0] bist_wdata,
  output logic [63:0] bist_rdata,
  output logic [fmd_pkg::BIST_BUS_BITS-1:0] bist_bus,
  input  logic [63:0] bist_q,
  output logic        mem_hold,
  output logic        bist_active,
  output logic        run_clear,
  output logic        clear_active,
  output logic [7:0]  clear_addr
);

  assign bist_rdata = '0;
  assign bist_bus = '0;
  assign mem_hold = '0;
  assign bist_active = '0;
  assign run_clear = '0;
  assign clear_active = '0;
  assign clear_addr = '0;

endmodule

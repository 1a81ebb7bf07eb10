// Stub: ports only, replaced by the unit's RTL
module fmd_fe_fifo (
  input  logic        clk_fe,
  input  logic        rst_fe_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_core_sync_n,
  input  logic        test_mode,
  input  logic        fe_valid,
  input  logic [13:0] fe_i,
  input  logic [13:0] fe_q,
  input  logic        discard,
  output logic        rd_valid,
  output logic [27:0] rd_data,
  input  logic        rd_pop
);

  assign rd_valid = '0;
  assign rd_data = '0;

endmodule

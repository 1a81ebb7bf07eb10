// Stub: ports only, replaced by the unit's RTL
module fmd_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic [47:0] station_enable,
  input  logic        audio_valid,
  input  logic [5:0]  audio_station,
  input  logic [15:0] audio_left,
  input  logic [15:0] audio_right,
  input  logic        rds_valid,
  input  logic [5:0]  rds_station,
  input  logic [15:0] rds_block,
  input  logic [2:0]  rds_offset,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [39:0] out_data,
  output logic        drop
);

  assign out_valid = '0;
  assign out_data = '0;
  assign drop = '0;

endmodule

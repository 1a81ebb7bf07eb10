// Stub: ports only, replaced by the unit's RTL
module fmd_regs #(parameter int TAPS = 6) (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_core_sync_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        run,
  input  logic        run_clear,
  input  logic        clear_active,
  input  logic        bist_active,
  output logic [287:0] station_bin,
  output logic [47:0] station_enable,
  output logic [47:0] station_deemph,
  output logic [47:0] station_fresh,
  input  logic        fresh_clear,
  input  logic [5:0]  fresh_station,
  output logic [3:0]  disc_kp,
  output logic [3:0]  disc_ki,
  output logic [3:0]  pilot_kp,
  output logic [3:0]  pilot_ki,
  output logic [15:0] pilot_threshold,
  output logic [3:0]  costas_gain,
  output logic [3:0]  timing_gain,
  output logic        coef_req,
  output logic        coef_we,
  output logic [7:0]  coef_index,
  output logic [15:0] coef_wdata,
  input  logic        coef_ack,
  input  logic [15:0] coef_rdata,
  input  logic        block_done,
  input  logic        burst_done,
  input  logic        burst_active,
  input  logic        drop,
  input  logic        pilot_valid,
  input  logic [5:0]  pilot_station,
  input  logic        pilot_present,
  input  logic        sync_valid,
  input  logic [5:0]  sync_station,
  input  logic        sync_state
);

  assign reg_ack = '0;
  assign reg_rdata = '0;
  assign run = '0;
  assign station_bin = '0;
  assign station_enable = '0;
  assign station_deemph = '0;
  assign station_fresh = '0;
  assign disc_kp = '0;
  assign disc_ki = '0;
  assign pilot_kp = '0;
  assign pilot_ki = '0;
  assign pilot_threshold = '0;
  assign costas_gain = '0;
  assign timing_gain = '0;
  assign coef_req = '0;
  assign coef_we = '0;
  assign coef_index = '0;
  assign coef_wdata = '0;

endmodule

// Clock gate on the library's integrated gating cell
//
// A gate in front of registers with an asynchronous reset is also opened by that reset. Simulators
// apply such a reset only at a clock or reset edge, and a reset that is low from time zero would
// otherwise leave the registers unknown.
module fmd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .CLK(clk),
    .GATE(enable),
    .SCE(test_mode),
    .GCLK(gclk)
  );

endmodule

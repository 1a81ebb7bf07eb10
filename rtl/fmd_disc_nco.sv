// NCO sine and cosine at the table step above the loop phase
module fmd_disc_nco (
  input  logic        clk_step,
  input  logic        clk_angle,
  input  logic [7:0]  table_step,
  input  logic [7:0]  residual,
  output logic [1:0]  quadrant,
  output logic [9:0]  cosine,
  output logic [9:0]  sine,
  output logic [15:0] angle_start
);

  // The table holds sin at the midpoint of each of the 64 steps in a quadrant,
  // so the cosine is the same table read with the index inverted.
  logic [9:0] sine_value;
  logic [9:0] cosine_value;

  fmd_disc_sine u_sine (
    .index(table_step[5:0]),
    .value(sine_value)
  );

  fmd_disc_sine u_cosine (
    .index(~table_step[5:0]),
    .value(cosine_value)
  );

  always_ff @(posedge clk_step) begin
    quadrant <= table_step[7:6];
    sine <= sine_value;
    cosine <= cosine_value;
  end

  // residual below the table step, taken off the measured angle
  always_ff @(posedge clk_angle) begin
    angle_start <= 16'd128 - 16'(residual);
  end

endmodule

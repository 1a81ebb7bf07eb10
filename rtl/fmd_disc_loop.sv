// Discriminator loop: NCO, derotation, phase detector and loop filter
module fmd_disc_loop (
  input  logic        clk,
  input  logic        load,
  input  logic        update,
  input  logic        capture,
  input  logic        second,
  input  logic [31:0] load_phase,
  input  logic [31:0] load_integ,
  input  logic [31:0] sample_data,
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,
  output logic [31:0] phase,
  output logic [31:0] integ,
  output logic [15:0] mpx_value
);

  logic [7:0]         table_step;
  logic [1:0]         quadrant;
  logic [9:0]         cosine;
  logic [9:0]         sine;
  logic [15:0]        angle_start;
  logic signed [18:0] x_start;
  logic signed [18:0] y_start;
  logic               half_turn;
  logic [15:0]        error;

  fmd_disc_nco u_nco (
    .clk(clk),
    .table_step(table_step),
    .residual(phase[23:16]),
    .quadrant(quadrant),
    .cosine(cosine),
    .sine(sine),
    .angle_start(angle_start)
  );

  fmd_disc_derotate u_derotate (
    .clk(clk),
    .capture(capture),
    .second(second),
    .sample_data(sample_data),
    .quadrant(quadrant),
    .cosine(cosine),
    .sine(sine),
    .x_start(x_start),
    .y_start(y_start),
    .half_turn(half_turn)
  );

  fmd_disc_cordic u_cordic (
    .clk(clk),
    .x_start(x_start),
    .y_start(y_start),
    .half_turn(half_turn),
    .angle_start(angle_start),
    .error(error)
  );

  fmd_disc_filter u_filter (
    .clk(clk),
    .load(load),
    .update(update),
    .load_phase(load_phase),
    .load_integ(load_integ),
    .error(error),
    .kp(kp),
    .ki(ki),
    .table_step(table_step),
    .phase(phase),
    .integ(integ),
    .mpx_value(mpx_value)
  );

endmodule

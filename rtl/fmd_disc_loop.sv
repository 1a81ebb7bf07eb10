// Discriminator loop: NCO, derotation, phase detector and loop filter
//
// A sample passes the loop in the six cycles of its period, one stage a cycle: load or update
// with the NCO lookup (stage 0), the real and imaginary passes of the derotation (1 and 2), the
// two halves of the CORDIC (3 and 4) and the gains (5). Each stage's registers are clocked only
// in their own cycle of a burst, through one clock gate per stage.
module fmd_disc_loop (
  input  logic        test_mode,
  input  logic        clk_core,
  input  logic        unit_clock_enable,
  input  logic [5:0]  stage,
  input  logic        load,
  input  logic        update,
  input  logic [31:0] load_phase,
  input  logic [31:0] load_integ,
  input  logic [31:0] sample_data,
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,
  output logic [31:0] phase,
  output logic [31:0] integ,
  output logic [15:0] mpx_value
);

  // stage clocks
  logic [5:0] gclk_stage;
  logic       gclk_sum;
  logic       gclk_update;

  for (genvar k = 0; k < 6; k++) begin : g_stage_gate
    fmd_clock_gate u_gate_stage (.clk(clk_core), .enable(unit_clock_enable & stage[k]), .test_mode(test_mode), .gclk(gclk_stage[k]));
  end

  fmd_clock_gate u_gate_sum (.clk(clk_core), .enable(unit_clock_enable & (stage[1] | stage[2])), .test_mode(test_mode), .gclk(gclk_sum));
  fmd_clock_gate u_gate_update (.clk(clk_core), .enable(unit_clock_enable & update), .test_mode(test_mode), .gclk(gclk_update));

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
    .clk_step(gclk_stage[0]),
    .clk_angle(gclk_stage[1]),
    .table_step(table_step),
    .residual(phase[23:16]),
    .quadrant(quadrant),
    .cosine(cosine),
    .sine(sine),
    .angle_start(angle_start)
  );

  fmd_disc_derotate u_derotate (
    .clk_capture(gclk_stage[0]),
    .clk_sum(gclk_sum),
    .clk_magnitude(gclk_stage[2]),
    .second(stage[2]),
    .sample_data(sample_data),
    .quadrant(quadrant),
    .cosine(cosine),
    .sine(sine),
    .x_start(x_start),
    .y_start(y_start),
    .half_turn(half_turn)
  );

  fmd_disc_cordic u_cordic (
    .clk_first(gclk_stage[3]),
    .clk_second(gclk_stage[4]),
    .x_start(x_start),
    .y_start(y_start),
    .half_turn(half_turn),
    .angle_start(angle_start),
    .error(error)
  );

  fmd_disc_filter u_filter (
    .clk_state(gclk_stage[0]),
    .clk_error(gclk_stage[5]),
    .clk_update(gclk_update),
    .load(load),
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

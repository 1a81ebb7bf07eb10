// Matrix to L and R, mono when the pilot is absent, and first-order de-emphasis at 50 kS/s
module fmd_stereo_audio (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clk_core,
  input  logic        unit_clock_enable,
  input  logic        dp_clear,
  input  logic        finish,
  input  logic signed [28:0] sum_plus,
  input  logic signed [28:0] sum_minus,
  input  logic        stereo,
  input  logic        deemph75,
  input  logic        state_load,
  input  logic        state_clear,
  input  logic [22:0] load_left,
  input  logic [22:0] load_right,
  output logic [22:0] state_left,
  output logic [22:0] state_right,
  output logic        audio_valid,
  output logic [15:0] audio_left,
  output logic [15:0] audio_right
);

  logic [6:0] stage;

  // round the decimator sums as they finish
  logic signed [17:0] plus_r;
  logic signed [17:0] minus_r;

  logic gclk_finish;
  fmd_clock_gate u_gate_finish (.clk(clk_core), .enable(unit_clock_enable & finish), .test_mode(test_mode), .gclk(gclk_finish));

  always_ff @(posedge gclk_finish) begin
    plus_r <= 18'(sum_plus >>> 12) + 18'(sum_plus[11]);
    minus_r <= stereo ? 18'(sum_minus >>> 12) + 18'(sum_minus[11]) : 18'sd0;
  end

  // Left runs one stage ahead of right through the matrix and the de-emphasis.
  //   stage 0  u = S + D
  //   stage 1  u = S - D, diff = u - y_hi (left)
  //   stage 2  diff (right), step = K diff (left)
  //   stage 3  step (right), y update (left)
  //   stage 4  y update (right), left out
  //   stage 5  right out
  logic signed [18:0] matrix_wide;
  logic signed [15:0] audio_u;
  assign matrix_wide = stage[0] ? 19'(plus_r) + 19'(minus_r) : 19'(plus_r) - 19'(minus_r);

  logic matrix_load;
  logic gclk_matrix;
  assign matrix_load = stage[0] | stage[1];
  fmd_clock_gate u_gate_matrix (.clk(clk_core), .enable(unit_clock_enable & matrix_load), .test_mode(test_mode), .gclk(gclk_matrix));

  always_ff @(posedge gclk_matrix) begin
    if (matrix_wide > 19'sd32767) begin
      audio_u <= 16'sh7fff;
    end else if (matrix_wide < -19'sd32768) begin
      audio_u <= 16'sh8000;
    end else begin
      audio_u <= matrix_wide[15:0];
    end
  end

  // de-emphasis y += K (u - y_hi), K/64 = 21/64 (50 us) or 15/64 (75 us)
  logic signed [17:0] diff;
  logic signed [22:0] step;
  logic [22:0]        state_hi;
  logic [22:0]        state_sum;
  logic               long_q;
  assign state_hi = stage[1] ? state_left : state_right;
  assign state_sum = (stage[3] ? state_left : state_right) + step;

  logic diff_load;
  logic gclk_diff;
  assign diff_load = stage[1] | stage[2];
  fmd_clock_gate u_gate_diff (.clk(clk_core), .enable(unit_clock_enable & diff_load), .test_mode(test_mode), .gclk(gclk_diff));

  always_ff @(posedge gclk_diff) begin
    diff <= 18'(audio_u) - 18'($signed(state_hi) >>> 6);
    if (stage[1]) begin
      long_q <= deemph75;
    end
  end

  logic step_load;
  logic gclk_step;
  assign step_load = stage[2] | stage[3];
  fmd_clock_gate u_gate_step (.clk(clk_core), .enable(unit_clock_enable & step_load), .test_mode(test_mode), .gclk(gclk_step));

  always_ff @(posedge gclk_step) begin
    step <= long_q ? (23'(diff) <<< 4) - 23'(diff) : (23'(diff) <<< 4) + (23'(diff) <<< 2) + 23'(diff);
  end

  logic state_update;
  logic gclk_state;
  assign state_update = dp_clear | state_clear | state_load | stage[3] | stage[4];
  fmd_clock_gate u_gate_state (.clk(clk_core), .enable(unit_clock_enable & (state_update | ~rst_n)), .test_mode(test_mode), .gclk(gclk_state));

  always_ff @(posedge gclk_state or negedge rst_n) begin
    if (!rst_n) begin
      state_left <= '0;
      state_right <= '0;
    end else if (dp_clear || state_clear) begin
      state_left <= '0;
      state_right <= '0;
    end else if (state_load) begin
      state_left <= load_left;
      state_right <= load_right;
    end else begin
      if (stage[3]) begin
        state_left <= state_sum;
      end
      if (stage[4]) begin
        state_right <= state_sum;
      end
    end
  end

  // output rounding; the state stays within 64 x 2^15, so only the top can saturate
  logic [22:0]        state_out;
  logic signed [17:0] audio_out;
  assign state_out = stage[4] ? state_left : state_right;
  assign audio_out = 18'($signed(state_out) >>> 6) + 18'(state_out[5]);

  logic gclk_left;
  logic gclk_right;
  fmd_clock_gate u_gate_left (.clk(clk_core), .enable(unit_clock_enable & stage[4]), .test_mode(test_mode), .gclk(gclk_left));
  fmd_clock_gate u_gate_right (.clk(clk_core), .enable(unit_clock_enable & stage[5]), .test_mode(test_mode), .gclk(gclk_right));

  always_ff @(posedge gclk_left) begin
    audio_left <= (audio_out > 18'sd32767) ? 16'h7fff : audio_out[15:0];
  end

  always_ff @(posedge gclk_right) begin
    audio_right <= (audio_out > 18'sd32767) ? 16'h7fff : audio_out[15:0];
  end

  // stage strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else if (dp_clear) begin
      stage <= '0;
    end else begin
      stage <= {stage[5:0], finish};
    end
  end

  assign audio_valid = stage[6];

endmodule

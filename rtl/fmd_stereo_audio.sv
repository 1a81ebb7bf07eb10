// Matrix to L and R, mono when the pilot is absent, and first-order de-emphasis at 50 kS/s
module fmd_stereo_audio (
  input  logic        clk,
  input  logic        rst_n,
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

  logic [4:0] stage;

  // round the decimator sums as they finish
  logic signed [17:0] plus_r;
  logic signed [17:0] minus_r;

  always_ff @(posedge clk) begin
    if (finish) begin
      plus_r <= 18'(sum_plus >>> 12) + 18'(sum_plus[11]);
      minus_r <= stereo ? 18'(sum_minus >>> 12) + 18'(sum_minus[11]) : 18'sd0;
    end
  end

  // matrix
  logic signed [18:0] left_wide;
  logic signed [18:0] right_wide;
  logic signed [15:0] left_u;
  logic signed [15:0] right_u;
  assign left_wide = 19'(plus_r) + 19'(minus_r);
  assign right_wide = 19'(plus_r) - 19'(minus_r);

  function automatic logic signed [15:0] saturate16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7fff;
    end else if (value < -19'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (stage[0]) begin
      left_u <= saturate16(left_wide);
      right_u <= saturate16(right_wide);
    end
  end

  // de-emphasis y += K (u - y_hi), K/64 = 21/64 (50 us) or 15/64 (75 us), as 16 + 5 or 16 - 1
  logic signed [17:0] left_diff;
  logic signed [17:0] right_diff;
  logic signed [20:0] left_tail;
  logic signed [20:0] right_tail;
  logic               long_q;

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      left_diff <= 18'(left_u) - 18'($signed(state_left) >>> 6);
      right_diff <= 18'(right_u) - 18'($signed(state_right) >>> 6);
      long_q <= deemph75;
    end
    if (stage[2]) begin
      left_tail <= long_q ? -21'(left_diff) : (21'(left_diff) <<< 2) + 21'(left_diff);
      right_tail <= long_q ? -21'(right_diff) : (21'(right_diff) <<< 2) + 21'(right_diff);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_left <= '0;
      state_right <= '0;
    end else if (dp_clear || state_clear) begin
      state_left <= '0;
      state_right <= '0;
    end else if (state_load) begin
      state_left <= load_left;
      state_right <= load_right;
    end else if (stage[3]) begin
      state_left <= $signed(state_left) + (23'(left_diff) <<< 4) + 23'(left_tail);
      state_right <= $signed(state_right) + (23'(right_diff) <<< 4) + 23'(right_tail);
    end
  end

  // output rounding; the state stays within 64 x 2^15, so only the top can saturate
  logic signed [17:0] left_out;
  logic signed [17:0] right_out;
  assign left_out = 18'($signed(state_left) >>> 6) + 18'(state_left[5]);
  assign right_out = 18'($signed(state_right) >>> 6) + 18'(state_right[5]);

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      audio_left <= (left_out > 18'sd32767) ? 16'h7fff : left_out[15:0];
      audio_right <= (right_out > 18'sd32767) ? 16'h7fff : right_out[15:0];
    end
  end

  // stage strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      audio_valid <= 1'b0;
    end else if (dp_clear) begin
      stage <= '0;
      audio_valid <= 1'b0;
    end else begin
      stage <= {stage[3:0], finish};
      audio_valid <= stage[4];
    end
  end

endmodule

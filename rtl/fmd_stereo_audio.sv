// Matrix to L and R, mono when the pilot is absent, and first-order de-emphasis at 50 kS/s
module fmd_stereo_audio (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_clear,
  input  logic        finish,
  input  logic signed [31:0] sum_plus,
  input  logic signed [31:0] sum_minus,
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

  // round the decimator sums
  logic signed [31:0] plus_q;
  logic signed [31:0] minus_q;
  logic               stereo_q;
  logic signed [17:0] plus_r;
  logic signed [17:0] minus_r;

  always_ff @(posedge clk) begin
    if (finish) begin
      plus_q <= sum_plus;
      minus_q <= sum_minus;
      stereo_q <= stereo;
    end
    if (stage[0]) begin
      plus_r <= 18'((plus_q + 32'sd8192) >>> 14);
      minus_r <= stereo_q ? 18'((minus_q + 32'sd8192) >>> 14) : 18'sd0;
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
    if (stage[1]) begin
      left_u <= saturate16(left_wide);
      right_u <= saturate16(right_wide);
    end
  end

  // de-emphasis, y += K (u - y_hi) with K = 21 (50 us) or 15 (75 us) over 64
  logic signed [17:0] left_diff;
  logic signed [17:0] right_diff;
  logic               long_q;

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      left_diff <= 18'(left_u) - 18'($signed(state_left) >>> 6);
      right_diff <= 18'(right_u) - 18'($signed(state_right) >>> 6);
      long_q <= deemph75;
    end
  end

  function automatic logic signed [22:0] deemph_step(input logic signed [22:0] state,
                                                     input logic signed [17:0] diff,
                                                     input logic long_tau);
    logic signed [22:0] tail;
    tail = long_tau ? -23'(diff) : (23'(diff) <<< 2) + 23'(diff);
    return state + (23'(diff) <<< 4) + tail;
  endfunction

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
      state_left <= deemph_step($signed(state_left), left_diff, long_q);
      state_right <= deemph_step($signed(state_right), right_diff, long_q);
    end
  end

  // output rounding
  logic signed [17:0] left_out;
  logic signed [17:0] right_out;
  assign left_out = 18'((24'($signed(state_left)) + 24'sd32) >>> 6);
  assign right_out = 18'((24'($signed(state_right)) + 24'sd32) >>> 6);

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

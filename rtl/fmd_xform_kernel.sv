// Eight-point kernel with C8 weights, streaming, one sample per tick
//
// The kernel is a radix-2 decimation-in-frequency pipeline with delay feedback of 4 and 2,
// then a last stage that combines each pair of elements in two ticks. Weights C8[r] are
// 16384 j^(r/2) for even r and 11585 (1+j) j^((r-1)/2) for odd r. We apply (1+j) to d1 and d3
// as they leave stage 1, fold every j into the adders, and apply 16384 or 11585 only in the last
// stage, so the first two stages stay 26 bits wide. Outputs leave in bit-reversed order, nine
// ticks after the group's first input, as the final sums shifted right by 17.
module fmd_xform_kernel (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               clk_core,
  input  logic               unit_clock_enable,
  input  logic               tick,
  input  logic [2:0]         phase,
  input  logic               swap,
  input  logic signed [23:0] in_re,
  input  logic signed [23:0] in_im,
  output logic signed [23:0] out_re,
  output logic signed [23:0] out_im
);

  // Element 0 carries weight 16384 into every output, so adding 4 to it adds the 2^16 that
  // rounds the final shift by 17. It is added when element 0 leaves the delay line.
  logic signed [24:0] bias;

  assign bias = (phase == 3'd4) ? 25'sd4 : 25'sd0;

  // register clocks: the delay lines and stages move on a tick, the pair registers on their half of it
  logic gclk_tick;
  logic gclk_held;
  logic gclk_partner;

  fmd_clock_gate u_gate_tick (.clk(clk_core), .enable(unit_clock_enable & tick), .test_mode(test_mode), .gclk(gclk_tick));
  fmd_clock_gate u_gate_held (.clk(clk_core), .enable(unit_clock_enable & (tick && !phase[0])), .test_mode(test_mode), .gclk(gclk_held));
  fmd_clock_gate u_gate_partner (.clk(clk_core), .enable(unit_clock_enable & (tick && phase[0])), .test_mode(test_mode), .gclk(gclk_partner));

  // stage 1, delay 4: b0..b3 leave at once, d0..d3 four ticks later, d1 and d3 times (1+j)
  logic signed [23:0] delay1_re [4];
  logic signed [23:0] delay1_im [4];
  logic signed [24:0] stage1_re;
  logic signed [24:0] stage1_im;
  logic signed [23:0] head1_re;
  logic signed [23:0] head1_im;

  assign head1_re = delay1_re[3];
  assign head1_im = delay1_im[3];

  always_ff @(posedge gclk_tick) begin
    for (int i = 3; i > 0; i--) begin
      delay1_re[i] <= delay1_re[i - 1];
      delay1_im[i] <= delay1_im[i - 1];
    end
    if (phase[2]) begin
      stage1_re <= 25'(head1_re) + 25'(in_re) + bias;
      stage1_im <= 25'(head1_im) + 25'(in_im) + bias;
      delay1_re[0] <= 24'(25'(head1_re) - 25'(in_re) + bias);
      delay1_im[0] <= 24'(25'(head1_im) - 25'(in_im) + bias);
    end else begin
      if (phase[0]) begin
        stage1_re <= 25'(head1_re) - 25'(head1_im);
        stage1_im <= 25'(head1_re) + 25'(head1_im);
      end else begin
        stage1_re <= 25'(head1_re);
        stage1_im <= 25'(head1_im);
      end
      delay1_re[0] <= in_re;
      delay1_im[0] <= in_im;
    end
  end

  // stage 2, delay 2, elements 6 and 7 enter multiplied by j
  logic [2:1]         index2;
  logic               rotate2;
  logic signed [25:0] delay2_re [2];
  logic signed [25:0] delay2_im [2];
  logic signed [25:0] stage2_re;
  logic signed [25:0] stage2_im;
  logic signed [25:0] head2_re;
  logic signed [25:0] head2_im;
  logic signed [25:0] operand2_re;
  logic signed [25:0] operand2_im;

  assign index2 = 2'((phase + 3'd3) >> 1);
  assign rotate2 = index2[2] & index2[1];
  assign head2_re = delay2_re[1];
  assign head2_im = delay2_im[1];
  assign operand2_re = rotate2 ? 26'(stage1_im) : 26'(stage1_re);
  assign operand2_im = rotate2 ? 26'(stage1_re) : 26'(stage1_im);

  always_ff @(posedge gclk_tick) begin
    delay2_re[1] <= delay2_re[0];
    delay2_im[1] <= delay2_im[0];
    if (index2[1]) begin
      stage2_re <= rotate2 ? head2_re - operand2_re : head2_re + operand2_re;
      stage2_im <= head2_im + operand2_im;
      delay2_re[0] <= rotate2 ? head2_re + operand2_re : head2_re - operand2_re;
      delay2_im[0] <= head2_im - operand2_im;
    end else begin
      stage2_re <= head2_re;
      stage2_im <= head2_im;
      delay2_re[0] <= 26'(stage1_re);
      delay2_im[0] <= 26'(stage1_im);
    end
  end

  // stage 3: the first element h of each pair is held, then 16384 h + C w and 16384 h - C w
  // leave in two ticks, with C = 11585 in the upper half and 16384 in the lower
  logic               second;
  logic [1:0]         pair_index;
  logic               upper;
  logic               rotate3;
  logic               negate_re;
  logic               negate_im;
  logic signed [25:0] held_re;
  logic signed [25:0] held_im;
  logic signed [25:0] partner_re;
  logic signed [25:0] partner_im;
  logic signed [25:0] pick_re;
  logic signed [25:0] pick_im;
  logic signed [25:0] factor_re;
  logic signed [25:0] factor_im;
  logic signed [25:0] complement_re;
  logic signed [25:0] complement_im;
  logic signed [25:0] upper_re;
  logic signed [25:0] upper_im;
  logic signed [25:0] lower_re;
  logic signed [25:0] lower_im;
  logic signed [40:0] carry_re;
  logic signed [40:0] carry_im;
  logic signed [40:0] sum_re;
  logic signed [40:0] sum_im;

  assign second = phase[0];
  assign pair_index = second ? phase[2:1] : phase[2:1] - 2'd1;
  assign upper = pair_index[1];
  assign rotate3 = pair_index[0];
  assign pick_re = second ? stage2_re : partner_re;
  assign pick_im = second ? stage2_im : partner_im;
  assign factor_re = rotate3 ? pick_im : pick_re;
  assign factor_im = rotate3 ? pick_re : pick_im;
  assign negate_re = second == rotate3;
  assign negate_im = !second;

  // C (-f) is taken as C (~f) + C, so that the whole stage is one sum of rows
  assign complement_re = negate_re ? ~factor_re : factor_re;
  assign complement_im = negate_im ? ~factor_im : factor_im;
  assign upper_re = upper ? complement_re : 26'sd0;
  assign upper_im = upper ? complement_im : 26'sd0;
  assign lower_re = upper ? 26'sd0 : complement_re;
  assign lower_im = upper ? 26'sd0 : complement_im;
  assign carry_re = !negate_re ? 41'sd0 : (upper ? 41'sd11585 : 41'sd16384);
  assign carry_im = !negate_im ? 41'sd0 : (upper ? 41'sd11585 : 41'sd16384);
  assign sum_re = (41'(held_re) <<< 14) + 41'(upper_re) * 41'sd11585 + (41'(lower_re) <<< 14) + carry_re;
  assign sum_im = (41'(held_im) <<< 14) + 41'(upper_im) * 41'sd11585 + (41'(lower_im) <<< 14) + carry_im;

  always_ff @(posedge gclk_partner) begin
    partner_re <= stage2_re;
    partner_im <= stage2_im;
  end

  always_ff @(posedge gclk_held) begin
    held_re <= stage2_re;
    held_im <= stage2_im;
  end

  // The output loads on a tick or a swap, in about half of all cycles, so it is not gated.
  always_ff @(posedge clk) begin
    if (tick) begin
      out_re <= 24'(sum_re >>> 17);
      out_im <= 24'(sum_im >>> 17);
    end else if (swap) begin
      out_re <= out_im;
      out_im <= out_re;
    end
  end

endmodule

// Eight-point kernel with C8 weights, streaming, one sample per tick
//
// This is a radix-2 decimation-in-frequency pipeline with delay feedback (4, 2, 1). The weights
// C8[r] = 16384 j^(r/2) for even r and 11585 (1+j) j^((r-1)/2) for odd r are applied exactly,
// as a shift or one constant multiply by 11585, and the j factors are folded into the adders.
// Outputs leave in bit-reversed order, ten ticks after the group's first input.
module fmd_xform_kernel (
  input  logic               clk,
  input  logic               tick,
  input  logic [2:0]         phase,
  input  logic signed [23:0] in_re,
  input  logic signed [23:0] in_im,
  output logic signed [23:0] out_re,
  output logic signed [23:0] out_im
);

  // element 0 carries weight 16384 into every output, so adding 4 to it adds the 2^16
  // that rounds the final shift by 17
  logic signed [23:0] x_re;
  logic signed [23:0] x_im;
  logic [2:0] tw_index;
  logic [2:1] stage2_index;
  logic [1:0] stage3_index;

  assign x_re = (phase == 3'd0) ? in_re + 24'sd4 : in_re;
  assign x_im = (phase == 3'd0) ? in_im + 24'sd4 : in_im;
  assign tw_index = phase + 3'd3;
  assign stage2_index = 2'((phase + 3'd2) >> 1);
  assign stage3_index = 2'(phase + 3'd7);

  // stage 1, delay 4
  logic signed [23:0] delay1_re [4];
  logic signed [23:0] delay1_im [4];
  logic signed [23:0] stage1_re;
  logic signed [23:0] stage1_im;

  always_ff @(posedge clk) begin
    if (tick) begin
      for (int i = 3; i > 0; i--) begin
        delay1_re[i] <= delay1_re[i - 1];
        delay1_im[i] <= delay1_im[i - 1];
      end
      if (phase[2]) begin
        stage1_re <= delay1_re[3] + x_re;
        stage1_im <= delay1_im[3] + x_im;
        delay1_re[0] <= delay1_re[3] - x_re;
        delay1_im[0] <= delay1_im[3] - x_im;
      end else begin
        stage1_re <= delay1_re[3];
        stage1_im <= delay1_im[3];
        delay1_re[0] <= x_re;
        delay1_im[0] <= x_im;
      end
    end
  end

  // weights: 11585 (1+j) on elements 5 and 7, 16384 on the rest
  logic signed [24:0] rotated_re;
  logic signed [24:0] rotated_im;
  logic signed [38:0] weighted_re;
  logic signed [38:0] weighted_im;

  assign rotated_re = 25'(stage1_re) - 25'(stage1_im);
  assign rotated_im = 25'(stage1_re) + 25'(stage1_im);

  always_ff @(posedge clk) begin
    if (tick) begin
      if (tw_index == 3'd5 || tw_index == 3'd7) begin
        weighted_re <= 39'(rotated_re) * 39'sd11585;
        weighted_im <= 39'(rotated_im) * 39'sd11585;
      end else begin
        weighted_re <= 39'(stage1_re) <<< 14;
        weighted_im <= 39'(stage1_im) <<< 14;
      end
    end
  end

  // stage 2, delay 2, elements 6 and 7 enter multiplied by j
  logic signed [39:0] delay2_re [2];
  logic signed [39:0] delay2_im [2];
  logic signed [39:0] stage2_re;
  logic signed [39:0] stage2_im;
  logic               rotate2;
  logic signed [39:0] head2_re;
  logic signed [39:0] head2_im;
  logic signed [39:0] operand2_re;
  logic signed [39:0] operand2_im;

  assign rotate2 = stage2_index[2] & stage2_index[1];
  assign head2_re = delay2_re[1];
  assign head2_im = delay2_im[1];
  assign operand2_re = rotate2 ? 40'(weighted_im) : 40'(weighted_re);
  assign operand2_im = rotate2 ? 40'(weighted_re) : 40'(weighted_im);

  always_ff @(posedge clk) begin
    if (tick) begin
      delay2_re[1] <= delay2_re[0];
      delay2_im[1] <= delay2_im[0];
      if (stage2_index[1]) begin
        stage2_re <= rotate2 ? head2_re - operand2_re : head2_re + operand2_re;
        stage2_im <= head2_im + operand2_im;
        delay2_re[0] <= rotate2 ? head2_re + operand2_re : head2_re - operand2_re;
        delay2_im[0] <= head2_im - operand2_im;
      end else begin
        stage2_re <= head2_re;
        stage2_im <= head2_im;
        delay2_re[0] <= 40'(weighted_re);
        delay2_im[0] <= 40'(weighted_im);
      end
    end
  end

  // stage 3, delay 1, element 3 of each half enters multiplied by j
  logic signed [40:0] delay3_re;
  logic signed [40:0] delay3_im;
  logic signed [23:0] stage3_re;
  logic signed [23:0] stage3_im;
  logic               rotate3;
  logic signed [40:0] operand3_re;
  logic signed [40:0] operand3_im;

  assign rotate3 = stage3_index[1] & stage3_index[0];
  assign operand3_re = rotate3 ? 41'(stage2_im) : 41'(stage2_re);
  assign operand3_im = rotate3 ? 41'(stage2_re) : 41'(stage2_im);

  always_ff @(posedge clk) begin
    if (tick) begin
      if (stage3_index[0]) begin
        stage3_re <= 24'((rotate3 ? delay3_re - operand3_re : delay3_re + operand3_re) >>> 17);
        stage3_im <= 24'((delay3_im + operand3_im) >>> 17);
        delay3_re <= rotate3 ? delay3_re + operand3_re : delay3_re - operand3_re;
        delay3_im <= delay3_im - operand3_im;
      end else begin
        stage3_re <= 24'(delay3_re >>> 17);
        stage3_im <= 24'(delay3_im >>> 17);
        delay3_re <= 41'(stage2_re);
        delay3_im <= 41'(stage2_im);
      end
    end
  end

  assign out_re = stage3_re;
  assign out_im = stage3_im;

endmodule

// NCO derotation: two multipliers, used for the real part and then the imaginary part
module fmd_disc_derotate (
  input  logic               clk_capture,
  input  logic               clk_sum,
  input  logic               clk_magnitude,
  input  logic               second,
  input  logic [31:0]        sample_data,
  input  logic [1:0]         quadrant,
  input  logic [9:0]         cosine,
  input  logic [9:0]         sine,
  output logic signed [18:0] x_start,
  output logic signed [18:0] y_start,
  output logic               half_turn
);

  // Input sample with both signs. A part at -32768 is taken as -32767, so
  // that its negative still fits 16 bits and the multipliers stay 16 by 11.
  logic signed [15:0] re_in;
  logic signed [15:0] im_in;
  logic signed [15:0] re_q;
  logic signed [15:0] im_q;
  logic signed [15:0] re_neg_q;
  logic signed [15:0] im_neg_q;

  assign re_in = (sample_data[31:16] == 16'h8000) ? 16'sh8001 : signed'(sample_data[31:16]);
  assign im_in = (sample_data[15:0] == 16'h8000) ? 16'sh8001 : signed'(sample_data[15:0]);

  always_ff @(posedge clk_capture) begin
    re_q <= re_in;
    im_q <= im_in;
    re_neg_q <= -re_in;
    im_neg_q <= -im_in;
  end

  // The quadrant turn is applied to the sample, so the table stays positive.
  // The second pass turns a further quarter (or three quarters when the real
  // part came out negative), which gives the imaginary part already rotated
  // by the half turn that keeps the CORDIC input in the right half-plane.
  logic signed [17:0] sum_q;
  logic [1:0]         turn;
  logic signed [15:0] mult_re;
  logic signed [15:0] mult_im;

  assign turn = second ? (quadrant + {sum_q[17], 1'b1}) : quadrant;

  always_comb begin
    case (turn)
      2'd0: begin
        mult_re = re_q;
        mult_im = im_q;
      end
      2'd1: begin
        mult_re = im_q;
        mult_im = re_neg_q;
      end
      2'd2: begin
        mult_re = re_neg_q;
        mult_im = im_neg_q;
      end
      default: begin
        mult_re = im_neg_q;
        mult_im = re_q;
      end
    endcase
  end

  // sum of two products, below 2^26 in magnitude
  logic signed [10:0] cosine_signed;
  logic signed [10:0] sine_signed;
  logic signed [26:0] product_sum;
  logic signed [17:0] sum_next;

  assign cosine_signed = signed'({1'b0, cosine});
  assign sine_signed = signed'({1'b0, sine});
  assign product_sum = 27'(mult_re * cosine_signed) + 27'(mult_im * sine_signed);
  assign sum_next = 18'(product_sum >>> 9);

  always_ff @(posedge clk_sum) begin
    sum_q <= sum_next;
  end

  // The real part is in sum_q after the first pass, the imaginary part after the second.
  logic signed [18:0] x_q;
  logic               negative_q;

  always_ff @(posedge clk_magnitude) begin
    negative_q <= sum_q[17];
    x_q <= sum_q[17] ? -19'(sum_q) : 19'(sum_q);
  end

  assign x_start = x_q;
  assign y_start = 19'(sum_q);
  assign half_turn = negative_q;

endmodule

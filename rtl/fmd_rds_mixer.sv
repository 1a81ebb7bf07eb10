// RDS mixer: reference-phase mix, burst sums and carrier rotation.
// Each MPX sample is mixed to I and Q with its reference phase alone (the
// tripled pilot phase, or a nominal 57 kHz ramp when no pilot is present),
// and the eight products of a burst are summed. Once the station's state is
// loaded, the sums are rotated by the tracked carrier phase, which we can do
// after the sum because the phase offset is constant over a burst. One 18x8
// multiplier serves both jobs, and the mixer takes precedence over rotation.
module fmd_rds_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               dp_clear,
  input  logic               in_valid,
  input  logic [15:0]        in_mpx,
  input  logic [15:0]        in_seed_phase,
  input  logic               in_pilot_present,
  input  logic               in_first,
  input  logic               in_last,
  output logic               sums_valid,
  output logic               sums_pilot,
  input  logic               rotate_start,
  input  logic [7:0]         rotate_angle,
  output logic               rotated_valid,
  output logic signed [17:0] rotated_i,
  output logic signed [17:0] rotated_q
);

  localparam logic [15:0] FREE_STEP = 16'd9339;

  localparam logic [1:0] KIND_MIX_I = 2'd0;
  localparam logic [1:0] KIND_MIX_Q = 2'd1;
  localparam logic [1:0] KIND_ROT_I = 2'd2;
  localparam logic [1:0] KIND_ROT_Q = 2'd3;

  // reference phase
  logic        pilot;
  logic [15:0] free_phase;
  logic [15:0] free_reference;
  logic [7:0]  reference_angle;
  logic        burst_pilot;

  assign pilot = in_first ? in_pilot_present : burst_pilot;
  assign free_reference = in_first ? 16'd0 : free_phase;
  assign reference_angle = pilot ? in_seed_phase[15:8] : free_reference[15:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_phase <= '0;
      burst_pilot <= 1'b0;
    end else if (dp_clear) begin
      free_phase <= '0;
      burst_pilot <= 1'b0;
    end else if (in_valid) begin
      free_phase <= free_reference + FREE_STEP;
      burst_pilot <= pilot;
    end
  end

  // sample register
  logic               sample_valid;
  logic               sample_second;
  logic               sample_first;
  logic               sample_last;
  logic signed [15:0] sample_mpx;
  logic [7:0]         sample_angle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_second <= 1'b0;
    end else if (dp_clear) begin
      sample_valid <= 1'b0;
      sample_second <= 1'b0;
    end else begin
      sample_valid <= in_valid;
      sample_second <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      sample_first <= in_first;
      sample_last <= in_last;
      sample_mpx <= in_mpx;
      sample_angle <= reference_angle;
    end
  end

  // rotation requests
  logic               rotate_pending;
  logic [1:0]         rotate_step;
  logic [7:0]         carrier_angle;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic               rotate_issue;

  assign rotate_issue = rotate_pending & ~sample_valid & ~sample_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_pending <= 1'b0;
      rotate_step <= '0;
    end else if (dp_clear) begin
      rotate_pending <= 1'b0;
      rotate_step <= '0;
    end else if (rotate_start) begin
      rotate_pending <= 1'b1;
      rotate_step <= '0;
    end else if (rotate_issue) begin
      rotate_pending <= (rotate_step != 2'd3);
      rotate_step <= rotate_step + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rotate_start) begin
      carrier_angle <= rotate_angle;
    end
  end

  // operand select, one sine table
  logic [7:0]           table_angle;
  logic signed [7:0]    table_value;
  logic signed [17:0]   operand_a;
  logic [1:0]           operand_kind;
  logic                 operand_first;
  logic                 operand_last;

  always_comb begin
    table_angle = sample_angle + 8'd64;
    operand_a = 18'(sample_mpx);
    operand_kind = KIND_MIX_I;
    operand_first = sample_first;
    operand_last = sample_last;
    if (sample_second) begin
      table_angle = sample_angle + 8'd128;
      operand_kind = KIND_MIX_Q;
    end else if (!sample_valid) begin
      operand_first = ~rotate_step[0];
      operand_last = rotate_step[0];
      case (rotate_step)
        2'd0: begin
          table_angle = carrier_angle + 8'd64;
          operand_a = sum_i;
          operand_kind = KIND_ROT_I;
        end
        2'd1: begin
          table_angle = carrier_angle;
          operand_a = sum_q;
          operand_kind = KIND_ROT_I;
        end
        2'd2: begin
          table_angle = carrier_angle + 8'd64;
          operand_a = sum_q;
          operand_kind = KIND_ROT_Q;
        end
        default: begin
          table_angle = carrier_angle + 8'd128;
          operand_a = sum_i;
          operand_kind = KIND_ROT_Q;
        end
      endcase
    end
  end

  fmd_rds_sine u_sine (
    .angle(table_angle),
    .value(table_value)
  );

  // multiplier stage
  logic                 multiply_valid;
  logic signed [17:0]   multiply_a;
  logic signed [7:0]    multiply_b;
  logic [1:0]           multiply_kind;
  logic                 multiply_first;
  logic                 multiply_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
    end else if (dp_clear) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= sample_valid | sample_second | rotate_issue;
    end
  end

  always_ff @(posedge clk) begin
    multiply_a <= operand_a;
    multiply_b <= table_value;
    multiply_kind <= operand_kind;
    multiply_first <= operand_first;
    multiply_last <= operand_last;
  end

  // product stage
  logic                 product_valid;
  logic signed [25:0]   product;
  logic [1:0]           product_kind;
  logic                 product_first;
  logic                 product_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (dp_clear) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= multiply_valid;
    end
  end

  always_ff @(posedge clk) begin
    product <= multiply_a * multiply_b;
    product_kind <= multiply_kind;
    product_first <= multiply_first;
    product_last <= multiply_last;
  end

  // accumulators, preloaded with half an output LSB for rounding
  localparam logic signed [25:0] ROUNDING = 26'sd128;

  logic signed [25:0] accumulator_i;
  logic signed [25:0] accumulator_q;
  logic signed [25:0] accumulator_rotate;
  logic signed [25:0] base;
  logic signed [25:0] total;

  always_comb begin
    case (product_kind)
      KIND_MIX_I: base = accumulator_i;
      KIND_MIX_Q: base = accumulator_q;
      default: base = accumulator_rotate;
    endcase
    if (product_first) begin
      base = ROUNDING;
    end
    total = base + product;
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      case (product_kind)
        KIND_MIX_I: accumulator_i <= total;
        KIND_MIX_Q: accumulator_q <= total;
        default: accumulator_rotate <= total;
      endcase
    end
    if (product_valid && product_last && product_kind == KIND_MIX_Q) begin
      sum_i <= accumulator_i[25:8];
      sum_q <= total[25:8];
      sums_pilot <= burst_pilot;
    end
    if (product_valid && product_last && product_kind == KIND_ROT_I) begin
      rotated_i <= total[25:8];
    end
    if (product_valid && product_last && product_kind == KIND_ROT_Q) begin
      rotated_q <= total[25:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
      rotated_valid <= 1'b0;
    end else if (dp_clear) begin
      sums_valid <= 1'b0;
      rotated_valid <= 1'b0;
    end else begin
      sums_valid <= product_valid & product_last & (product_kind == KIND_MIX_Q);
      rotated_valid <= product_valid & product_last & (product_kind == KIND_ROT_Q);
    end
  end

  // the stereo feed keeps samples at least six cycles apart
  assert property (@(posedge clk) disable iff (!rst_n) sample_valid |-> !in_valid);

endmodule

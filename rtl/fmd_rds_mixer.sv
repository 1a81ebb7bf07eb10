// RDS mixer: each MPX sample is mixed to I and Q at its reference phase
// (the tripled pilot phase, or a nominal 57 kHz ramp without a pilot) plus
// the station's carrier offset, and the eight products of a burst are
// summed. A sample is mixed five and six cycles after it arrives, which
// leaves time to read the carrier offset when a burst starts.
module fmd_rds_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               clk_core,
  input  logic               unit_clock_enable,
  input  logic               dp_clear,
  input  logic               in_valid,
  input  logic [15:0]        in_mpx,
  input  logic [15:0]        in_seed_phase,
  input  logic               in_pilot_present,
  input  logic               in_first,
  input  logic               in_last,
  input  logic [15:0]        carrier_phase,
  output logic               sums_valid,
  output logic               sums_pilot,
  output logic signed [16:0] sum_i,
  output logic signed [16:0] sum_q
);

  localparam logic [15:0] FREE_STEP = 16'd9339;

  // reference phase
  logic        pilot;
  logic [15:0] free_phase;
  logic [15:0] free_reference;
  logic        burst_pilot;

  assign pilot = in_first ? in_pilot_present : burst_pilot;
  assign free_reference = in_first ? 16'd0 : free_phase;

  logic reference_load;
  logic gclk_reference;
  assign reference_load = in_valid | dp_clear;
  fmd_clock_gate u_gate_reference (.clk(clk_core), .enable(unit_clock_enable & (reference_load | ~rst_n)), .test_mode(test_mode), .gclk(gclk_reference));

  always_ff @(posedge gclk_reference or negedge rst_n) begin
    if (!rst_n) begin
      free_phase <= '0;
      burst_pilot <= 1'b0;
    end else if (dp_clear) begin
      free_phase <= '0;
      burst_pilot <= 1'b0;
    end else begin
      free_phase <= free_reference + FREE_STEP;
      burst_pilot <= pilot;
    end
  end

  // sample register, held until the next sample
  logic [5:0]         sample_age;
  logic               sample_first;
  logic               sample_last;
  logic signed [15:0] sample_mpx;
  logic [15:0]        sample_reference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_age <= '0;
    end else if (dp_clear) begin
      sample_age <= '0;
    end else begin
      sample_age <= {sample_age[4:0], in_valid};
    end
  end

  logic gclk_sample;
  fmd_clock_gate u_gate_sample (.clk(clk_core), .enable(unit_clock_enable & in_valid), .test_mode(test_mode), .gclk(gclk_sample));

  always_ff @(posedge gclk_sample) begin
    if (in_last) begin
      sums_pilot <= pilot;
    end
    sample_first <= in_first;
    sample_last <= in_last;
    sample_mpx <= in_mpx;
    sample_reference <= pilot ? in_seed_phase : free_reference;
  end

  // cosine five cycles after the sample, minus sine six cycles after, both 45 degrees back
  // so that RDS in phase or in quadrature with the tripled pilot starts off the Costas
  // loop's unstable point
  logic [15:0]       phase;
  logic [7:0]        table_angle;
  logic signed [7:0] table_value;

  assign phase = sample_reference + carrier_phase;
  assign table_angle = 8'(phase >> 8) + (sample_age[5] ? 8'd96 : 8'd32);

  fmd_rds_sine u_sine (
    .angle(table_angle),
    .value(table_value)
  );

  // multiplier stage, loaded only for the two products of a sample
  logic                 multiply_load;
  logic                 gclk_multiply;
  logic                 multiply_valid;
  logic                 multiply_q;
  logic signed [15:0]   multiply_a;
  logic signed [7:0]    multiply_b;
  logic                 multiply_first;
  logic                 multiply_last;

  assign multiply_load = sample_age[4] | sample_age[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
    end else if (dp_clear) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= multiply_load;
    end
  end

  fmd_clock_gate u_gate_multiply (.clk(clk_core), .enable(unit_clock_enable & multiply_load), .test_mode(test_mode), .gclk(gclk_multiply));

  always_ff @(posedge gclk_multiply) begin
    multiply_q <= sample_age[5];
    multiply_a <= sample_mpx;
    multiply_b <= table_value;
    multiply_first <= sample_first;
    multiply_last <= sample_last;
  end

  // product stage
  logic                 product_valid;
  logic                 product_q;
  logic signed [23:0]   product;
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

  logic gclk_product;
  fmd_clock_gate u_gate_product (.clk(clk_core), .enable(unit_clock_enable & multiply_valid), .test_mode(test_mode), .gclk(gclk_product));

  always_ff @(posedge gclk_product) begin
    product <= multiply_a * multiply_b;
    product_q <= multiply_q;
    product_first <= multiply_first;
    product_last <= multiply_last;
  end

  // accumulators, preloaded with half an output LSB for rounding
  localparam logic signed [25:0] ROUNDING = 26'sd256;

  logic signed [25:0] accumulator_i;
  logic signed [25:0] accumulator_q;
  logic signed [25:0] base;
  logic signed [25:0] total;

  assign base = product_first ? ROUNDING : (product_q ? accumulator_q : accumulator_i);
  assign total = base + 26'(product);

  logic accumulate_i;
  logic accumulate_q;
  logic gclk_accumulate_i;
  logic gclk_accumulate_q;
  assign accumulate_i = product_valid & ~product_q;
  assign accumulate_q = product_valid & product_q;
  fmd_clock_gate u_gate_accumulate_i (.clk(clk_core), .enable(unit_clock_enable & accumulate_i), .test_mode(test_mode), .gclk(gclk_accumulate_i));
  fmd_clock_gate u_gate_accumulate_q (.clk(clk_core), .enable(unit_clock_enable & accumulate_q), .test_mode(test_mode), .gclk(gclk_accumulate_q));

  always_ff @(posedge gclk_accumulate_i) begin
    accumulator_i <= total;
  end

  always_ff @(posedge gclk_accumulate_q) begin
    accumulator_q <= total;
  end

  assign sum_i = accumulator_i[25:9];
  assign sum_q = accumulator_q[25:9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
    end else if (dp_clear) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= product_valid & product_q & product_last;
    end
  end

  // the stereo feed keeps samples at least six cycles apart
  assert property (@(posedge clk) disable iff (!rst_n) (|sample_age[4:0]) |-> !in_valid);

endmodule

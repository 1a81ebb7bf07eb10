// Loop filter and NCO phase accumulator of the discriminator
module fmd_disc_filter (
  input  logic        clk_state,
  input  logic        clk_error,
  input  logic        clk_update,
  input  logic        load,
  input  logic [31:0] load_phase,
  input  logic [31:0] load_integ,
  input  logic [15:0] error,
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,
  output logic [7:0]  table_step,
  output logic [31:0] phase,
  output logic [31:0] integ,
  output logic [15:0] mpx_value
);

  // gains as shifts, registered after the phase detector
  logic signed [31:0] error_wide;
  logic signed [31:0] error_ki_q;
  logic signed [31:0] error_kp_q;

  assign error_wide = 32'(signed'(error));

  always_ff @(posedge clk_error) begin
    error_ki_q <= error_wide <<< (5'd16 - 5'(ki));
    error_kp_q <= error_wide <<< (5'd16 - 5'(kp));
  end

  // phase plus integrator, ready for the next update
  logic [31:0] phase_q;
  logic [31:0] integ_q;
  logic [31:0] base_q;

  always_ff @(posedge clk_error) begin
    base_q <= phase_q + integ_q;
  end

  // load or update, the only cycles in which clk_state runs
  logic [31:0] integ_sum;
  logic [31:0] phase_sum;
  logic [31:0] integ_next;
  logic [31:0] phase_next;

  assign integ_sum = integ_q + error_ki_q;
  assign phase_sum = base_q + error_ki_q + error_kp_q;
  assign phase_next = load ? load_phase : phase_sum;
  assign integ_next = load ? load_integ : integ_sum;

  always_ff @(posedge clk_state) begin
    phase_q <= phase_next;
    integ_q <= integ_next;
  end

  assign table_step = phase_next[31:24];
  assign phase = phase_q;
  assign integ = integ_q;

  // frequency estimate, integrator plus proportional path
  logic signed [32:0] freq_q;

  always_ff @(posedge clk_update) begin
    freq_q <= 33'(signed'(integ_sum)) + 33'(error_kp_q);
  end

  // round half up to 2^-16 cycle per sample and saturate
  logic signed [16:0] freq_rounded;

  assign freq_rounded = 17'((freq_q + 33'sd32768) >>> 16);

  always_comb begin
    if (freq_rounded > 17'sd32767) begin
      mpx_value = 16'h7FFF;
    end else if (freq_rounded < -17'sd32768) begin
      mpx_value = 16'h8000;
    end else begin
      mpx_value = freq_rounded[15:0];
    end
  end

endmodule

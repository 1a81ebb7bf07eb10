// 19 kHz pilot loop for the station in its burst, with the L-R product and the pilot amplitude.
// Each MPX sample passes one multiplier three times (sin 2theta, cos theta, sin theta), then
// the loop filter and the phase update, and the table lookups for the next sample follow in
// slots 4 to 6, so the loop closes in six cycles. After a burst's last sample the lookups
// already take the next station's phase from the load word, and the state is exchanged in
// slot 6 while the finished station's state leaves as the store word.
module fmd_stereo_pilot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clk_core,
  input  logic        unit_clock_enable,
  input  logic        dp_clear,
  input  logic        mpx_valid,
  input  logic        mpx_first,
  input  logic        mpx_fresh,
  input  logic [15:0] sample,
  input  logic [6:0]  slot,
  input  logic        start_fresh,
  input  logic        first_slot3,
  input  logic [6:4]  last_slot,
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,
  input  logic [15:0] threshold,
  input  logic [63:0] load_word,
  output logic [63:0] store_word,
  output logic [15:0] seed,
  output logic        seed_present,
  output logic        present,
  output logic [15:0] demod_next,
  output logic [15:0] demod
);

  localparam logic [19:0] PILOT_STEP = 20'd49807;
  localparam logic signed [9:0] SINE_AT_ZERO = 10'sd2;
  localparam logic signed [9:0] COSINE_AT_ZERO = 10'sd511;

  logic [19:0]        phase;
  logic signed [21:0] freq;
  logic [19:0]        step;
  logic signed [20:0] amplitude;
  logic [9:0]         sin2_q;
  logic [9:0]         cos_q;
  logic [9:0]         sin_q;
  logic               fresh_q;

  // multiplier factor, loaded one slot ahead; the trig registers hold sign and magnitude
  logic [9:0]        factor_next;
  logic signed [9:0] factor;
  always_comb begin
    if (mpx_valid) begin
      factor_next = (mpx_first && mpx_fresh) ? {1'b0, 9'(SINE_AT_ZERO)} : sin2_q;
    end else if (slot[0]) begin
      factor_next = start_fresh ? {1'b0, 9'(COSINE_AT_ZERO)} : cos_q;
    end else begin
      factor_next = fresh_q ? {1'b0, 9'(SINE_AT_ZERO)} : sin_q;
    end
  end

  always_ff @(posedge clk) begin
    if (mpx_valid || slot[0] || slot[1]) begin
      factor <= factor_next[9] ? -$signed({1'b0, factor_next[8:0]}) : $signed({1'b0, factor_next[8:0]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_q <= 1'b0;
    end else if (dp_clear) begin
      fresh_q <= 1'b0;
    end else begin
      fresh_q <= start_fresh;
    end
  end

  // shared multiplier, read in slots 1 to 3 only
  logic signed [25:0] product;
  logic               product_load;
  logic               gclk_product;
  assign product_load = |slot[2:0];
  fmd_clock_gate u_gate_product (.clk(clk_core), .enable(unit_clock_enable & product_load), .test_mode(test_mode), .gclk(gclk_product));

  always_ff @(posedge gclk_product) begin
    product <= $signed(sample) * factor;
  end

  // L-R product, 2 x sin 2theta
  logic signed [17:0] demod_wide;
  assign demod_wide = 18'((product + 26'sd128) >>> 8);
  always_comb begin
    if (demod_wide > 18'sd32767) begin
      demod_next = 16'h7fff;
    end else if (demod_wide < -18'sd32768) begin
      demod_next = 16'h8000;
    end else begin
      demod_next = demod_wide[15:0];
    end
  end

  logic gclk_difference;
  fmd_clock_gate u_gate_difference (.clk(clk_core), .enable(unit_clock_enable & slot[1]), .test_mode(test_mode), .gclk(gclk_difference));

  always_ff @(posedge gclk_difference) begin
    demod <= demod_next;
  end

  // loop filter shifts; the rounding bit goes in as a carry at the update
  logic [4:0]         prop_shift;
  logic [4:0]         integ_shift;
  logic signed [15:0] prop_q;
  logic               prop_round;
  logic signed [19:0] integ_q;
  logic               integ_round;
  assign prop_shift = {1'b0, kp} + 5'd10;
  assign integ_shift = {1'b0, ki} + 5'd6;

  logic gclk_filter;
  fmd_clock_gate u_gate_filter (.clk(clk_core), .enable(unit_clock_enable & slot[2]), .test_mode(test_mode), .gclk(gclk_filter));

  always_ff @(posedge gclk_filter) begin
    prop_q <= 16'(product >>> prop_shift);
    prop_round <= product[prop_shift - 5'd1];
    integ_q <= 20'(product >>> integ_shift);
    integ_round <= product[integ_shift - 5'd1];
  end

  // phase and frequency update
  logic [19:0]        phase_next;
  logic signed [22:0] freq_wide;
  logic signed [21:0] freq_next;
  assign phase_next = phase + step + 20'(prop_q) + 20'(prop_round);
  assign freq_wide = 23'(freq) + 23'(integ_q) + 23'(integ_round);
  always_comb begin
    if (freq_wide > 23'sd2097151) begin
      freq_next = 22'h1fffff;
    end else if (freq_wide < -23'sd2097152) begin
      freq_next = 22'h200000;
    end else begin
      freq_next = freq_wide[21:0];
    end
  end

  // pilot amplitude, once per burst
  logic signed [20:0] burst_sum;
  logic signed [22:0] amplitude_wide;
  logic signed [20:0] amplitude_next;
  assign amplitude_wide = 23'(amplitude) + 23'(burst_sum >>> 3) + 23'(burst_sum[2])
                          - 23'(amplitude >>> 8) - 23'(amplitude[7]);
  always_comb begin
    if (amplitude_wide > 23'sd1048575) begin
      amplitude_next = 21'h0fffff;
    end else if (amplitude_wide < -23'sd1048576) begin
      amplitude_next = 21'h100000;
    end else begin
      amplitude_next = amplitude_wide[20:0];
    end
  end

  logic gclk_sum;
  fmd_clock_gate u_gate_sum (.clk(clk_core), .enable(unit_clock_enable & slot[3]), .test_mode(test_mode), .gclk(gclk_sum));

  always_ff @(posedge gclk_sum) begin
    burst_sum <= (first_slot3 ? 21'sd0 : burst_sum) + 21'(product >>> 8);
  end

  logic present_next;
  assign present_next = !amplitude[20] && ({4'b0000, amplitude[19:8]} > threshold);

  // table lookups for the next sample, from the next station's phase after a last sample
  logic [19:9] lookup_phase;
  logic [9:0]  table_phase;
  logic [7:0]  sine_index;
  logic [8:0]  sine_value;
  assign lookup_phase = (|last_slot) ? load_word[19:9] : phase[19:9];
  always_comb begin
    if (slot[4]) begin
      table_phase = lookup_phase[18:9];
    end else if (slot[5]) begin
      table_phase = {lookup_phase[19:18] + 2'd1, lookup_phase[17:10]};
    end else begin
      table_phase = lookup_phase[19:10];
    end
  end
  assign sine_index = table_phase[8] ? ~table_phase[7:0] : table_phase[7:0];

  fmd_stereo_sine u_sine (
    .index(sine_index),
    .value(sine_value)
  );

  logic trig_load;
  logic gclk_trig;
  assign trig_load = dp_clear | (|slot[6:4]);
  fmd_clock_gate u_gate_trig (.clk(clk_core), .enable(unit_clock_enable & (trig_load | ~rst_n)), .test_mode(test_mode), .gclk(gclk_trig));

  always_ff @(posedge gclk_trig or negedge rst_n) begin
    if (!rst_n) begin
      sin2_q <= {1'b0, 9'(SINE_AT_ZERO)};
      cos_q <= {1'b0, 9'(COSINE_AT_ZERO)};
      sin_q <= {1'b0, 9'(SINE_AT_ZERO)};
    end else if (dp_clear) begin
      sin2_q <= {1'b0, 9'(SINE_AT_ZERO)};
      cos_q <= {1'b0, 9'(COSINE_AT_ZERO)};
      sin_q <= {1'b0, 9'(SINE_AT_ZERO)};
    end else begin
      if (slot[4]) begin
        sin2_q <= {table_phase[9], sine_value};
      end
      if (slot[5]) begin
        cos_q <= {table_phase[9], sine_value};
      end
      if (slot[6]) begin
        sin_q <= {table_phase[9], sine_value};
      end
    end
  end

  // loop state
  logic loop_load;
  logic gclk_loop;
  assign loop_load = dp_clear | start_fresh | slot[3] | last_slot[5] | last_slot[6];
  fmd_clock_gate u_gate_loop (.clk(clk_core), .enable(unit_clock_enable & (loop_load | ~rst_n)), .test_mode(test_mode), .gclk(gclk_loop));

  always_ff @(posedge gclk_loop or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      freq <= '0;
      amplitude <= '0;
      present <= 1'b0;
    end else if (dp_clear) begin
      phase <= '0;
      freq <= '0;
      amplitude <= '0;
      present <= 1'b0;
    end else begin
      if (start_fresh) begin
        phase <= '0;
        freq <= '0;
        amplitude <= '0;
        present <= 1'b0;
      end else if (last_slot[6]) begin
        phase <= load_word[19:0];
        freq <= load_word[41:20];
        amplitude <= load_word[62:42];
        present <= load_word[63];
      end else begin
        if (slot[3]) begin
          phase <= phase_next;
          freq <= freq_next;
        end
        if (last_slot[5]) begin
          amplitude <= amplitude_next;
        end
      end
    end
  end

  // The step follows the frequency a cycle later, and the frequency changes only in a loop
  // load, so the step's gate opens in the cycle after one.
  logic loop_loaded;
  logic step_load;
  logic gclk_step;
  assign step_load = dp_clear | loop_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_loaded <= 1'b0;
    end else begin
      loop_loaded <= loop_load;
    end
  end

  fmd_clock_gate u_gate_step (.clk(clk_core), .enable(unit_clock_enable & (step_load | ~rst_n)), .test_mode(test_mode), .gclk(gclk_step));

  always_ff @(posedge gclk_step or negedge rst_n) begin
    if (!rst_n) begin
      step <= PILOT_STEP;
    end else if (dp_clear) begin
      step <= PILOT_STEP;
    end else begin
      step <= PILOT_STEP + 20'(freq >>> 12);
    end
  end

  assign store_word = {present_next, amplitude, freq, phase};

  // RDS seed, taken as the sample is registered. A burst's first sample reads the next
  // station's state from the load word, because the exchange may still be ahead. The load
  // word is only there once a burst has read it.
  logic        loaded;
  logic [15:0] seed_base;
  logic        seed_flag;
  always_comb begin
    if (mpx_first && mpx_fresh) begin
      seed_base = '0;
      seed_flag = 1'b0;
    end else if (mpx_first && loaded) begin
      seed_base = load_word[19:4];
      seed_flag = load_word[63];
    end else begin
      seed_base = phase[19:4];
      seed_flag = present;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (dp_clear) begin
      loaded <= 1'b0;
    end else if (first_slot3) begin
      loaded <= 1'b1;
    end
  end

  logic seed_load;
  logic gclk_seed;
  assign seed_load = mpx_valid | dp_clear;
  fmd_clock_gate u_gate_seed (.clk(clk_core), .enable(unit_clock_enable & (seed_load | ~rst_n)), .test_mode(test_mode), .gclk(gclk_seed));

  always_ff @(posedge gclk_seed or negedge rst_n) begin
    if (!rst_n) begin
      seed <= '0;
      seed_present <= 1'b0;
    end else if (dp_clear) begin
      seed <= '0;
      seed_present <= 1'b0;
    end else begin
      seed <= seed_base + {seed_base[14:0], 1'b0};
      seed_present <= seed_flag;
    end
  end

endmodule

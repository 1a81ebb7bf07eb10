// 19 kHz pilot loop for the station in its burst, with the L-R product and the pilot amplitude.
// Each MPX sample passes one multiplier three times (sin 2theta, cos theta, sin theta), the
// loop filter and the phase update, and the table lookups for the next sample follow in
// cycles 4 to 6, so the loop closes in six cycles. After a burst's last sample the updated
// state goes to the store word and the next station's state comes in from the load word.
module fmd_stereo_pilot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_clear,
  input  logic        fresh_start,
  input  logic [15:0] sample,
  input  logic [6:0]  slot,
  input  logic        first_slot3,
  input  logic        last_slot3,
  input  logic        last_slot5,
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,
  input  logic [15:0] threshold,
  input  logic [63:0] load_word,
  output logic [63:0] store_word,
  output logic [15:0] seed_base,
  output logic        present,
  output logic [15:0] demod
);

  localparam logic [19:0] PILOT_STEP = 20'd49807;
  localparam logic signed [11:0] SINE_AT_ZERO = 12'sd6;
  localparam logic signed [11:0] COSINE_AT_ZERO = 12'sd2047;

  logic [19:0]        phase;
  logic signed [21:0] freq;
  logic signed [20:0] amplitude;
  logic signed [11:0] sin2_q;
  logic signed [11:0] cos_q;
  logic signed [11:0] sin_q;
  logic signed [27:0] product;
  logic signed [16:0] prop_q;
  logic signed [20:0] integ_q;
  logic signed [30:0] burst_sum;
  logic signed [17:0] target_q;
  logic [19:0]        store_phase;
  logic [21:0]        store_freq;
  logic [20:0]        store_amplitude;
  logic               store_present;

  // shared multiplier
  logic signed [11:0] factor;
  always_comb begin
    if (slot[0]) begin
      factor = sin2_q;
    end else if (slot[1]) begin
      factor = cos_q;
    end else begin
      factor = sin_q;
    end
  end

  always_ff @(posedge clk) begin
    product <= $signed(sample) * factor;
  end

  // L-R product, 2 x sin 2theta
  logic signed [17:0] demod_wide;
  assign demod_wide = 18'((product + 28'sd512) >>> 10);

  always_ff @(posedge clk) begin
    if (slot[1]) begin
      if (demod_wide > 18'sd32767) begin
        demod <= 16'h7fff;
      end else if (demod_wide < -18'sd32768) begin
        demod <= 16'h8000;
      end else begin
        demod <= demod_wide[15:0];
      end
    end
  end

  // loop filter shifts
  logic [4:0] prop_shift;
  logic [4:0] integ_shift;
  logic signed [28:0] prop_sum;
  logic signed [28:0] integ_sum;
  assign prop_shift = {1'b0, kp} + 5'd12;
  assign integ_shift = {1'b0, ki} + 5'd8;
  assign prop_sum = 29'(product) + (29'sd1 <<< (prop_shift - 5'd1));
  assign integ_sum = 29'(product) + (29'sd1 <<< (integ_shift - 5'd1));

  always_ff @(posedge clk) begin
    if (slot[2]) begin
      prop_q <= 17'(prop_sum >>> prop_shift);
      integ_q <= 21'(integ_sum >>> integ_shift);
    end
  end

  // phase and frequency update
  logic [19:0]        phase_next;
  logic signed [22:0] freq_wide;
  logic signed [21:0] freq_next;
  assign phase_next = phase + PILOT_STEP + 20'(freq >>> 12) + 20'(prop_q);
  assign freq_wide = 23'(freq) + 23'(integ_q);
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
  logic signed [22:0] amplitude_round;
  logic signed [22:0] amplitude_wide;
  logic signed [20:0] amplitude_next;
  assign amplitude_round = (23'(amplitude) + 23'sd128) >>> 8;
  assign amplitude_wide = 23'(amplitude) + 23'(target_q) - amplitude_round;
  always_comb begin
    if (amplitude_wide > 23'sd1048575) begin
      amplitude_next = 21'h0fffff;
    end else if (amplitude_wide < -23'sd1048576) begin
      amplitude_next = 21'h100000;
    end else begin
      amplitude_next = amplitude_wide[20:0];
    end
  end

  logic signed [12:0] level;
  logic               present_next;
  assign level = amplitude_next[20:8];
  assign present_next = (level > 13'sd0) && ({4'b0000, level[11:0]} > threshold);

  always_ff @(posedge clk) begin
    if (slot[3]) begin
      burst_sum <= first_slot3 ? 31'(product) : burst_sum + 31'(product);
    end
    if (slot[4]) begin
      target_q <= 18'((32'(burst_sum) + 32'sd4096) >>> 13);
    end
  end

  // table lookups for the next sample
  logic [9:0]  table_phase;
  logic [7:0]  sine_index;
  logic [10:0] sine_value;
  logic signed [11:0] table_value;
  always_comb begin
    if (slot[4]) begin
      table_phase = phase[18:9];
    end else if (slot[5]) begin
      table_phase = {phase[19:18] + 2'd1, phase[17:10]};
    end else begin
      table_phase = phase[19:10];
    end
  end
  assign sine_index = table_phase[8] ? ~table_phase[7:0] : table_phase[7:0];
  assign table_value = table_phase[9] ? -$signed({1'b0, sine_value}) : $signed({1'b0, sine_value});

  fmd_stereo_sine u_sine (
    .index(sine_index),
    .value(sine_value)
  );

  // loop state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      freq <= '0;
      amplitude <= '0;
      present <= 1'b0;
      sin2_q <= SINE_AT_ZERO;
      cos_q <= COSINE_AT_ZERO;
      sin_q <= SINE_AT_ZERO;
    end else if (dp_clear || fresh_start) begin
      phase <= '0;
      freq <= '0;
      amplitude <= '0;
      present <= 1'b0;
      sin2_q <= SINE_AT_ZERO;
      cos_q <= COSINE_AT_ZERO;
      sin_q <= SINE_AT_ZERO;
    end else begin
      if (slot[3]) begin
        phase <= last_slot3 ? load_word[19:0] : phase_next;
        freq <= last_slot3 ? load_word[41:20] : freq_next;
      end
      if (last_slot5) begin
        amplitude <= load_word[62:42];
        present <= load_word[63];
      end
      if (slot[4]) begin
        sin2_q <= table_value;
      end
      if (slot[5]) begin
        cos_q <= table_value;
      end
      if (slot[6]) begin
        sin_q <= table_value;
      end
    end
  end

  // state of the station just finished
  always_ff @(posedge clk) begin
    if (last_slot3) begin
      store_phase <= phase_next;
      store_freq <= freq_next;
    end
    if (last_slot5) begin
      store_amplitude <= amplitude_next;
      store_present <= present_next;
    end
  end

  assign store_word = {store_present, store_amplitude, store_freq, store_phase};
  assign seed_base = phase[19:4];

endmodule

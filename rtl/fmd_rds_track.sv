// RDS carrier and bit tracking for one station at a time.
// Holds the five state words of the station being served. After the rotated
// burst sum arrives, an eight-step sequence runs the two low-pass sections
// (one shared datapath, I then Q), the Costas loop, the biphase
// integrate-and-dump with its timing loop and half-bit ambiguity vote, and,
// when a bit ends, differential decoding and block sync.
module fmd_rds_track (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               dp_clear,
  input  logic               load_valid,
  input  logic [2:0]         load_word,
  input  logic [63:0]        load_data,
  input  logic [2:0]         store_word,
  output logic [63:0]        store_data,
  input  logic               start,
  input  logic signed [17:0] rotated_i,
  input  logic signed [17:0] rotated_q,
  input  logic               pilot,
  input  logic [3:0]         costas_gain,
  input  logic [3:0]         timing_gain,
  output logic [7:0]         carrier_angle,
  output logic               done,
  output logic               block_valid,
  output logic [2:0]         block_offset,
  output logic [15:0]        block_word,
  output logic               synced_out
);

  localparam logic [23:0] CARRIER_STEP = 24'd2348810;
  localparam logic [15:0] BIT_STEP = 16'd1556;
  localparam logic [3:0] AMBIGUITY_LIMIT = 4'd15;

  // station state
  logic [23:0]        theta;
  logic signed [15:0] freq;
  logic [15:0]        tau;
  logic signed [9:0]  delta;
  logic [3:0]         ambiguity;
  logic               coded;
  logic signed [19:0] z1i;
  logic signed [19:0] z2i;
  logic signed [19:0] z1q;
  logic signed [19:0] z2q;
  logic signed [22:0] first_half;
  logic signed [22:0] second_half;
  logic signed [22:0] last_half;
  logic signed [22:0] middle;
  logic [25:0]        shift;
  logic               synced;
  logic               candidate;
  logic [2:0]         expected;
  logic [4:0]         count;
  logic [2:0]         misses;

  assign carrier_angle = theta[23:16];

  always_comb begin
    case (store_word)
      3'd0: store_data = {coded, misses, ambiguity, tau, freq, theta};
      3'd1: store_data = {4'd0, candidate, synced, expected, count, delta, z2i, z1i};
      3'd2: store_data = {1'b0, first_half, z2q, z1q};
      3'd3: store_data = {18'd0, last_half, second_half};
      default: store_data = {15'd0, shift, middle};
    endcase
  end

  // sequence
  logic [3:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (dp_clear) begin
      phase <= '0;
    end else if (start) begin
      phase <= 4'd1;
    end else if (phase == 4'd8) begin
      phase <= '0;
    end else if (phase != 4'd0) begin
      phase <= phase + 4'd1;
    end
  end

  // shared low-pass section, z += x - z / 4 in steps 1 to 4
  logic signed [19:0] filter_state;
  logic signed [17:0] filter_input;
  logic signed [19:0] filter_result;

  always_comb begin
    case (phase)
      4'd1: begin
        filter_state = z1i;
        filter_input = rotated_i;
      end
      4'd2: begin
        filter_state = z2i;
        filter_input = z1i[19:2];
      end
      4'd3: begin
        filter_state = z1q;
        filter_input = rotated_q;
      end
      default: begin
        filter_state = z2q;
        filter_input = z1q[19:2];
      end
    endcase
    filter_result = filter_state + 20'(filter_input) - (filter_state >>> 2);
  end

  // Costas error in step 5, loop filter in steps 6 and 7
  logic signed [17:0] out_i;
  logic signed [17:0] out_q;
  logic signed [18:0] error;
  logic signed [18:0] error_q;
  logic signed [28:0] error_wide;
  logic [23:0]        proportional;
  logic signed [28:0] integral;
  logic [5:0]         integral_shift;
  logic signed [29:0] freq_sum;
  logic signed [15:0] freq_next;
  logic [23:0]        proportional_q;
  logic [23:0]        theta_next;

  assign out_i = z2i[19:2];
  assign out_q = z2q[19:2];
  assign error = out_i[17] ? -19'(out_q) : 19'(out_q);
  assign error_wide = {error_q, 10'd0};
  assign proportional = 24'(error_wide >>> costas_gain);
  assign integral_shift = {1'b0, costas_gain, 1'b0} + 6'd4;
  assign integral = error_wide >>> integral_shift;
  assign freq_sum = 30'(freq) + 30'(integral);

  always_comb begin
    if (freq_sum > 30'sd32767) begin
      freq_next = 16'sh7FFF;
    end else if (freq_sum < -30'sd32768) begin
      freq_next = -16'sd32768;
    end else begin
      freq_next = freq_sum[15:0];
    end
  end

  assign theta_next = theta + (pilot ? 24'd0 : CARRIER_STEP) + 24'(freq) + proportional_q;

  // biphase integrate and dump in step 5
  logic [1:0]  quarter;
  logic [16:0] tau_total;

  assign quarter = tau[15:14];
  assign tau_total = {1'b0, tau} + {1'b0, BIT_STEP} + 17'(delta);

  // bit sums in step 6, decision in step 7
  logic               wrap;
  logic               bit_negative;
  logic signed [23:0] vote_sum;
  logic signed [24:0] vote_difference;
  logic               vote;
  logic signed [23:0] timing_error;
  logic signed [23:0] timing_shifted;
  logic signed [9:0]  delta_next;
  logic [3:0]         ambiguity_vote;
  logic               flip;
  logic               data;

  // |last - first| > |first - second| is tested as a product of sum and difference
  assign vote = (vote_sum != 24'sd0) & (vote_difference != 25'sd0) & (vote_sum[23] == vote_difference[24]);
  assign timing_error = bit_negative ? 24'(middle) : -24'(middle);
  assign timing_shifted = timing_error >>> timing_gain;

  always_comb begin
    if (timing_shifted > 24'sd511) begin
      delta_next = 10'sd511;
    end else if (timing_shifted < -24'sd512) begin
      delta_next = -10'sd512;
    end else begin
      delta_next = timing_shifted[9:0];
    end
    if (vote) begin
      ambiguity_vote = (ambiguity == AMBIGUITY_LIMIT) ? ambiguity : ambiguity + 4'd1;
    end else begin
      ambiguity_vote = (ambiguity == 4'd0) ? ambiguity : ambiguity - 4'd1;
    end
  end

  assign flip = (ambiguity_vote == AMBIGUITY_LIMIT);
  assign data = bit_negative ^ coded;

  // block sync in step 8
  logic       synced_next;
  logic       candidate_next;
  logic [2:0] expected_next;
  logic [4:0] count_next;
  logic [2:0] misses_next;
  logic       emit;
  logic [2:0] code;

  fmd_rds_sync u_sync (
    .shift(shift),
    .synced(synced),
    .candidate(candidate),
    .expected(expected),
    .count(count),
    .misses(misses),
    .synced_next(synced_next),
    .candidate_next(candidate_next),
    .expected_next(expected_next),
    .count_next(count_next),
    .misses_next(misses_next),
    .emit(emit),
    .code(code)
  );

  // state registers
  always_ff @(posedge clk) begin
    if (load_valid) begin
      case (load_word)
        3'd0: {coded, misses, ambiguity, tau, freq, theta} <= load_data;
        3'd1: {candidate, synced, expected, count, delta, z2i, z1i} <= load_data[59:0];
        3'd2: {first_half, z2q, z1q} <= load_data[62:0];
        3'd3: {last_half, second_half} <= load_data[45:0];
        default: {shift, middle} <= load_data[48:0];
      endcase
    end else begin
      case (phase)
        4'd1: z1i <= filter_result;
        4'd2: z2i <= filter_result;
        4'd3: z1q <= filter_result;
        4'd4: z2q <= filter_result;
        4'd5: begin
          error_q <= error;
          first_half <= first_half + ((quarter < 2'd2) ? 23'(out_i) : 23'sd0);
          second_half <= second_half + ((quarter >= 2'd2) ? 23'(out_i) : 23'sd0);
          middle <= middle + ((quarter == 2'd1 || quarter == 2'd2) ? 23'(out_i) : 23'sd0);
          tau <= tau_total[15:0];
          wrap <= tau_total[16];
        end
        4'd6: begin
          freq <= freq_next;
          proportional_q <= proportional;
          bit_negative <= (first_half < second_half);
          vote_sum <= 24'(last_half) - 24'(second_half);
          vote_difference <= 25'(last_half) + 25'(second_half) - 25'(first_half) - 25'(first_half);
        end
        4'd7: begin
          theta <= theta_next;
          if (wrap) begin
            coded <= bit_negative;
            delta <= delta_next;
            ambiguity <= flip ? 4'd0 : ambiguity_vote;
            tau <= {tau[15] ^ flip, tau[14:0]};
            last_half <= second_half;
            first_half <= '0;
            second_half <= '0;
            middle <= '0;
            shift <= {shift[24:0], data};
          end
        end
        4'd8: begin
          if (wrap) begin
            synced <= synced_next;
            candidate <= candidate_next;
            expected <= expected_next;
            count <= count_next;
            misses <= misses_next;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      block_valid <= 1'b0;
      block_offset <= '0;
      block_word <= '0;
      synced_out <= 1'b0;
    end else if (dp_clear) begin
      done <= 1'b0;
      block_valid <= 1'b0;
      block_offset <= '0;
      block_word <= '0;
      synced_out <= 1'b0;
    end else begin
      done <= (phase == 4'd8);
      if (phase == 4'd8) begin
        block_valid <= wrap & emit;
        block_offset <= code;
        block_word <= shift[25:10];
        synced_out <= wrap ? synced_next : synced;
      end
    end
  end

endmodule

// RDS carrier and bit tracking for one station at a time.
// Holds the record of the station being served, which moves in and out of
// u_dec2 as five 61-bit words by shifting. After the burst sums arrive, a
// twelve-step sequence runs the two low-pass sections (one shared datapath,
// I then Q) and the biphase integrate-and-dump of I and Q, advances the
// carrier phase, and, when a bit ends, updates the Costas and timing loops,
// decodes the bit and runs block sync. The loop gains share one shifter.
module fmd_rds_track (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               clk_core,
  input  logic               unit_clock_enable,
  input  logic               dp_clear,
  input  logic               record_shift,
  input  logic [60:0]        record_in,
  output logic [60:0]        record_out,
  input  logic               start,
  input  logic signed [16:0] sum_i,
  input  logic signed [16:0] sum_q,
  input  logic               pilot,
  input  logic [3:0]         costas_gain,
  input  logic [3:0]         timing_gain,
  output logic               done,
  output logic               block_valid,
  output logic [2:0]         block_offset,
  output logic [15:0]        block_word,
  output logic               synced_out
);

  localparam logic [23:0] CARRIER_STEP = 24'd2348810;
  localparam logic [17:0] BIT_STEP = 18'd6226;
  localparam logic [3:0] AMBIGUITY_LIMIT = 4'd15;

  // station record
  logic [23:0]        theta;
  logic signed [16:0] freq;
  logic [17:0]        tau;
  logic signed [9:0]  delta;
  logic [3:0]         ambiguity;
  logic               coded;
  logic signed [19:0] z1i;
  logic signed [20:0] z2i;
  logic signed [19:0] z1q;
  logic signed [20:0] z2q;
  logic signed [21:0] first_half;
  logic signed [21:0] second_half;
  logic signed [21:0] middle;
  logic signed [21:0] first_q;
  logic signed [21:0] second_q;
  logic [25:0]        block_bits;
  logic               synced;
  logic               candidate;
  logic [2:0]         expected;
  logic [4:0]         count;
  logic [2:0]         misses;

  // Word w of the record is bits 61w + 60 .. 61w, word 0 is read and written first
  logic [304:0] record;

  assign record = {misses, count, expected, candidate, synced, block_bits, second_q, first_q, middle,
                   second_half, first_half, z2q, z1q, z2i, z1i, coded, ambiguity, delta, tau, freq, theta};
  assign record_out = record[60:0];

  // sequence
  logic [3:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (dp_clear) begin
      phase <= '0;
    end else if (start) begin
      phase <= 4'd1;
    end else if (phase == 4'd12) begin
      phase <= '0;
    end else if (phase != 4'd0) begin
      phase <= phase + 4'd1;
    end
  end

  // shared low-pass section in steps 1 to 4: z += x - z / 4, then z += x - z / 8
  logic signed [20:0] filter_state;
  logic signed [17:0] filter_input;
  logic               filter_second;
  logic signed [20:0] filter_result;

  always_comb begin
    filter_second = phase[0] == 1'b0;
    case (phase)
      4'd1: begin
        filter_state = 21'(z1i);
        filter_input = 18'(sum_i);
      end
      4'd2: begin
        filter_state = z2i;
        filter_input = z1i[19:2];
      end
      4'd3: begin
        filter_state = 21'(z1q);
        filter_input = 18'(sum_q);
      end
      default: begin
        filter_state = z2q;
        filter_input = z1q[19:2];
      end
    endcase
    filter_result = filter_state + 21'(filter_input) - (filter_state >>> (filter_second ? 3 : 2));
  end

  // biphase integrate and dump in step 5, one adder for both halves of I and one for Q
  logic signed [17:0] out_i;
  logic signed [17:0] out_q;
  logic [1:0]         quarter;
  logic               early;
  logic signed [21:0] half_i;
  logic signed [21:0] half_q;
  logic [18:0]        tau_total;
  logic               wrap;

  assign out_i = z2i[20:3];
  assign out_q = z2q[20:3];
  assign quarter = tau[17:16];
  assign early = ~quarter[1];
  assign half_i = (early ? first_half : second_half) + 22'(out_i);
  assign half_q = (early ? first_q : second_q) + 22'(out_q);
  assign tau_total = {1'b0, tau} + {1'b0, BIT_STEP} + 19'(delta);

  // bit decision in step 6, Costas error in step 7
  logic               negative;
  logic               same_sign;
  logic signed [22:0] error;

  // shared gain shifter: proportional in step 8, integral in step 9, timing in step 10
  logic signed [22:0] timing_error;
  logic signed [24:0] shift_input;
  logic [4:0]         shift_amount;
  logic signed [24:0] shifted;

  assign timing_error = negative ? 23'(middle) : -23'(middle);

  always_comb begin
    case (phase)
      4'd8: begin
        shift_input = {error, 2'd0};
        shift_amount = {1'b0, costas_gain};
      end
      4'd9: begin
        shift_input = {error, 2'd0};
        shift_amount = {costas_gain, 1'b0};
      end
      default: begin
        shift_input = 25'(timing_error);
        shift_amount = {1'b0, timing_gain};
      end
    endcase
    shifted = shift_input >>> shift_amount;
  end

  // carrier phase in step 8, frequency offset in step 9
  logic [23:0]        theta_next;
  logic signed [17:0] integral;
  logic signed [18:0] freq_sum;
  logic signed [16:0] freq_next;

  assign theta_next = theta + (pilot ? 24'd0 : CARRIER_STEP) + 24'(freq) + (wrap ? {shifted[17:0], 6'd0} : 24'd0);

  // An integral term beyond 18 bits saturates the offset whatever its value, so it is clamped first.
  always_comb begin
    if (shifted > 25'sd131071) begin
      integral = 18'sd131071;
    end else if (shifted < -25'sd131072) begin
      integral = -18'sd131072;
    end else begin
      integral = shifted[17:0];
    end
  end

  assign freq_sum = 19'(freq) + 19'(integral);

  always_comb begin
    if (freq_sum > 19'sd65535) begin
      freq_next = 17'sd65535;
    end else if (freq_sum < -19'sd65536) begin
      freq_next = -17'sd65536;
    end else begin
      freq_next = freq_sum[16:0];
    end
  end

  // timing step, ambiguity and decision in step 10
  logic signed [9:0] delta_next;
  logic [3:0]        ambiguity_vote;
  logic              flip;
  logic              data;

  always_comb begin
    if (shifted > 25'sd511) begin
      delta_next = 10'sd511;
    end else if (shifted < -25'sd512) begin
      delta_next = -10'sd512;
    end else begin
      delta_next = shifted[9:0];
    end
    if (same_sign) begin
      ambiguity_vote = (ambiguity >= AMBIGUITY_LIMIT - 4'd1) ? AMBIGUITY_LIMIT : ambiguity + 4'd2;
    end else begin
      ambiguity_vote = (ambiguity == 4'd0) ? ambiguity : ambiguity - 4'd1;
    end
  end

  assign flip = (ambiguity_vote == AMBIGUITY_LIMIT);
  assign data = negative ^ coded;

  // offset word in step 11, block sync in step 12
  logic       match_found;
  logic [2:0] match_code;
  logic       found;
  logic [2:0] code;
  logic       synced_next;
  logic       candidate_next;
  logic [2:0] expected_next;
  logic [4:0] count_next;
  logic [2:0] misses_next;
  logic       emit;

  fmd_rds_sync u_sync (
    .shift(block_bits),
    .match_found(match_found),
    .match_code(match_code),
    .found(found),
    .code(code),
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
    .emit(emit)
  );

  // record registers
  // The record loads when it shifts and in the steps that write it. Steps 9, 10 and 12 write
  // only at the end of a bit, so their cycles open the gate only with wrap.
  logic record_step;
  logic record_load;
  logic gclk_record;
  always_comb begin
    case (phase)
      4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd8: record_step = 1'b1;
      4'd9, 4'd10, 4'd12: record_step = wrap;
      default: record_step = 1'b0;
    endcase
  end

  assign record_load = record_shift | record_step;
  fmd_clock_gate u_gate_record (.clk(clk_core), .enable(unit_clock_enable & record_load), .test_mode(test_mode), .gclk(gclk_record));

  always_ff @(posedge gclk_record) begin
    if (record_shift) begin
      {misses, count, expected, candidate, synced, block_bits, second_q, first_q, middle,
       second_half, first_half, z2q, z1q, z2i, z1i, coded, ambiguity, delta, tau, freq, theta} <= {record_in, record[304:61]};
    end else begin
      case (phase)
        4'd1: z1i <= filter_result[19:0];
        4'd2: z2i <= filter_result;
        4'd3: z1q <= filter_result[19:0];
        4'd4: z2q <= filter_result;
        4'd5: begin
          if (early) begin
            first_half <= half_i;
            first_q <= half_q;
          end else begin
            second_half <= half_i;
            second_q <= half_q;
          end
          middle <= middle + ((quarter == 2'd1 || quarter == 2'd2) ? 22'(out_i) : 22'sd0);
          tau <= tau_total[17:0];
        end
        4'd8: begin
          theta <= theta_next;
        end
        4'd9: begin
          if (wrap) begin
            freq <= freq_next;
          end
        end
        4'd10: begin
          if (wrap) begin
            coded <= negative;
            delta <= delta_next;
            ambiguity <= flip ? 4'd0 : ambiguity_vote;
            tau <= {tau[17] ^ flip, tau[16:0]};
            first_half <= '0;
            second_half <= '0;
            middle <= '0;
            first_q <= '0;
            second_q <= '0;
            block_bits <= {block_bits[24:0], data};
          end
        end
        4'd12: begin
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

  // step results outside the record
  always_ff @(posedge clk) begin
    if (!record_shift) begin
      case (phase)
        4'd5: wrap <= tau_total[18];
        4'd6: begin
          negative <= (first_half < second_half);
          same_sign <= (first_half[21] == second_half[21]);
        end
        4'd11: begin
          found <= match_found;
          code <= match_code;
        end
        default: begin
        end
      endcase
    end
  end

  logic error_load;
  logic gclk_error;
  assign error_load = (phase == 4'd7) & ~record_shift;
  fmd_clock_gate u_gate_error (.clk(clk_core), .enable(unit_clock_enable & error_load), .test_mode(test_mode), .gclk(gclk_error));

  always_ff @(posedge gclk_error) begin
    error <= negative ? 23'(second_q) - 23'(first_q) : 23'(first_q) - 23'(second_q);
  end

  // result, taken by the sequencer in step 12
  assign done = (phase == 4'd12);
  assign block_valid = wrap & emit;
  assign block_offset = code;
  assign block_word = block_bits[25:10];
  assign synced_out = wrap ? synced_next : synced;

endmodule

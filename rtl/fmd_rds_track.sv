// RDS carrier and bit tracking for one station at a time.
// Holds the record of the station being served, which moves in and out of
// u_dec2 as five 52-bit words by shifting. After the burst sums arrive, a
// nine-step sequence runs the two low-pass sections
// (one shared datapath, I then Q), the Costas loop, the biphase
// integrate-and-dump with its timing loop and half-bit ambiguity vote, and,
// when a bit ends, differential decoding and block sync. The three loop
// gains share one shifter, in steps 6, 7 and 8.
module fmd_rds_track (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               dp_clear,
  input  logic               record_shift,
  input  logic [51:0]        record_in,
  output logic [51:0]        record_out,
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
  localparam logic [15:0] BIT_STEP = 16'd1556;
  localparam logic [3:0] AMBIGUITY_LIMIT = 4'd15;

  // station state
  logic [23:0]        theta;
  logic signed [16:0] freq;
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
  logic signed [22:0] middle;
  logic [25:0]        block_bits;
  logic               synced;
  logic               candidate;
  logic [2:0]         expected;
  logic [4:0]         count;
  logic [2:0]         misses;

  // Word w of the record is bits 52w + 51 .. 52w, word 0 is read and written first
  logic [259:0] record;

  assign record = {misses, count, expected, candidate, synced, block_bits, middle, second_half, first_half,
                   z2q, z1q, z2i, z1i, coded, ambiguity, delta, tau, freq, theta};
  assign record_out = record[51:0];

  // sequence
  logic [3:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (dp_clear) begin
      phase <= '0;
    end else if (start) begin
      phase <= 4'd1;
    end else if (phase == 4'd9) begin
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
        filter_input = 18'(sum_i);
      end
      4'd2: begin
        filter_state = z2i;
        filter_input = z1i[19:2];
      end
      4'd3: begin
        filter_state = z1q;
        filter_input = 18'(sum_q);
      end
      default: begin
        filter_state = z2q;
        filter_input = z1q[19:2];
      end
    endcase
    filter_result = filter_state + 20'(filter_input) - (filter_state >>> 2);
  end

  // Costas error in step 5
  logic signed [17:0] out_i;
  logic signed [17:0] out_q;
  logic signed [18:0] error;
  logic signed [18:0] error_q;

  assign out_i = z2i[19:2];
  assign out_q = z2q[19:2];
  assign error = out_i[17] ? -19'(out_q) : 19'(out_q);

  // biphase integrate and dump in step 5, one adder for both halves
  logic [1:0]         quarter;
  logic               early;
  logic signed [22:0] half_sum;
  logic [16:0]        tau_total;
  logic               wrap;

  assign quarter = tau[15:14];
  assign early = ~quarter[1];
  assign half_sum = (early ? first_half : second_half) + 23'(out_i);
  assign tau_total = {1'b0, tau} + {1'b0, BIT_STEP} + 17'(delta);

  // bit decision and ambiguity vote in step 6
  logic negative;
  logic same_sign;

  // shared gain shifter: proportional in step 6, integral in step 7, timing in step 8
  logic signed [23:0] timing_error;
  logic signed [29:0] shift_input;
  logic [5:0]         shift_amount;
  logic signed [29:0] shifted;

  assign timing_error = negative ? 24'(middle) : -24'(middle);

  always_comb begin
    case (phase)
      4'd6: begin
        shift_input = {error_q[18], error_q, 10'd0};
        shift_amount = {2'd0, costas_gain};
      end
      4'd7: begin
        shift_input = {error_q[18], error_q, 10'd0};
        shift_amount = {1'b0, costas_gain, 1'b0} + 6'd4;
      end
      default: begin
        shift_input = 30'(timing_error);
        shift_amount = {2'd0, timing_gain};
      end
    endcase
    shifted = shift_input >>> shift_amount;
  end

  // carrier phase in step 6, frequency in step 7
  logic [23:0]        theta_next;
  logic signed [30:0] freq_sum;
  logic signed [16:0] freq_next;

  assign theta_next = theta + (pilot ? 24'd0 : CARRIER_STEP) + 24'(freq) + shifted[23:0];
  assign freq_sum = 31'(freq) + 31'(shifted);

  always_comb begin
    if (freq_sum > 31'sd65535) begin
      freq_next = 17'sd65535;
    end else if (freq_sum < -31'sd65536) begin
      freq_next = -17'sd65536;
    end else begin
      freq_next = freq_sum[16:0];
    end
  end

  // timing step, ambiguity and decision in step 8
  logic signed [9:0] delta_next;
  logic [3:0]        ambiguity_vote;
  logic              flip;
  logic              data;

  always_comb begin
    if (shifted > 30'sd511) begin
      delta_next = 10'sd511;
    end else if (shifted < -30'sd512) begin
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

  // block sync in step 9
  logic       synced_next;
  logic       candidate_next;
  logic [2:0] expected_next;
  logic [4:0] count_next;
  logic [2:0] misses_next;
  logic       emit;
  logic [2:0] code;

  fmd_rds_sync u_sync (
    .shift(block_bits),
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
    if (record_shift) begin
      {misses, count, expected, candidate, synced, block_bits, middle, second_half, first_half,
       z2q, z1q, z2i, z1i, coded, ambiguity, delta, tau, freq, theta} <= {record_in, record[259:52]};
    end else begin
      case (phase)
        4'd1: z1i <= filter_result;
        4'd2: z2i <= filter_result;
        4'd3: z1q <= filter_result;
        4'd4: z2q <= filter_result;
        4'd5: begin
          error_q <= error;
          if (early) begin
            first_half <= half_sum;
          end else begin
            second_half <= half_sum;
          end
          middle <= middle + ((quarter == 2'd1 || quarter == 2'd2) ? 23'(out_i) : 23'sd0);
          tau <= tau_total[15:0];
          wrap <= tau_total[16];
        end
        4'd6: begin
          theta <= theta_next;
          negative <= (first_half < second_half);
          same_sign <= (first_half[22] == second_half[22]);
        end
        4'd7: begin
          freq <= freq_next;
        end
        4'd8: begin
          if (wrap) begin
            coded <= negative;
            delta <= delta_next;
            ambiguity <= flip ? 4'd0 : ambiguity_vote;
            tau <= {tau[15] ^ flip, tau[14:0]};
            first_half <= '0;
            second_half <= '0;
            middle <= '0;
            block_bits <= {block_bits[24:0], data};
          end
        end
        4'd9: begin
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

  // result, taken by the sequencer in step 9
  assign done = (phase == 4'd9);
  assign block_valid = wrap & emit;
  assign block_offset = code;
  assign block_word = block_bits[25:10];
  assign synced_out = wrap ? synced_next : synced;

endmodule

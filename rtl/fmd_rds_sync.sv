// RDS block sync: offset word of the last 26 bits, and the sync state update from a registered match
module fmd_rds_sync (
  input  logic [25:0] shift,
  output logic        match_found,
  output logic [2:0]  match_code,
  input  logic        found,
  input  logic [2:0]  code,
  input  logic        synced,
  input  logic        candidate,
  input  logic [2:0]  expected,
  input  logic [4:0]  count,
  input  logic [2:0]  misses,
  output logic        synced_next,
  output logic        candidate_next,
  output logic [2:0]  expected_next,
  output logic [4:0]  count_next,
  output logic [2:0]  misses_next,
  output logic        emit
);

  localparam logic [9:0] POLY = 10'h1B9;
  localparam logic [9:0] OFFSET_A = 10'h0FC;
  localparam logic [9:0] OFFSET_B = 10'h198;
  localparam logic [9:0] OFFSET_C = 10'h168;
  localparam logic [9:0] OFFSET_CP = 10'h350;
  localparam logic [9:0] OFFSET_D = 10'h1B4;
  localparam logic [2:0] MISS_LIMIT = 3'd4;

  // remainder modulo x^10 + x^8 + x^7 + x^5 + x^4 + x^3 + 1
  logic [9:0] syndrome;

  always_comb begin
    syndrome = '0;
    for (int position = 25; position >= 0; position--) begin
      syndrome = {syndrome[8:0], shift[position]} ^ (syndrome[9] ? POLY : 10'd0);
    end
  end

  // offset word
  always_comb begin
    match_found = 1'b1;
    case (syndrome)
      OFFSET_A: match_code = 3'd0;
      OFFSET_B: match_code = 3'd1;
      OFFSET_C: match_code = 3'd2;
      OFFSET_CP: match_code = 3'd3;
      OFFSET_D: match_code = 3'd4;
      default: begin
        match_found = 1'b0;
        match_code = 3'd0;
      end
    endcase
  end

  function automatic logic [2:0] successor(input logic [2:0] offset);
    case (offset)
      3'd0: successor = 3'd1;
      3'd1: successor = 3'd2;
      3'd4: successor = 3'd0;
      default: successor = 3'd4;
    endcase
  endfunction

  // transitions
  logic boundary;
  logic expected_ok;
  logic hold_good;
  logic hold_bad;
  logic confirm;
  logic search;
  logic [2:0] misses_more;

  assign boundary = (count == 5'd25);
  assign expected_ok = found & ((code == expected) | ((expected == 3'd2) & (code == 3'd3)));
  assign hold_good = synced & boundary & expected_ok;
  assign hold_bad = synced & boundary & ~expected_ok;
  assign confirm = ~synced & candidate & boundary & expected_ok;
  assign search = ~synced & (~candidate | (boundary & ~expected_ok));
  assign misses_more = misses + 3'd1;

  always_comb begin
    synced_next = synced;
    candidate_next = candidate;
    expected_next = expected;
    count_next = boundary ? 5'd0 : count + 5'd1;
    misses_next = misses;
    if (hold_good) begin
      expected_next = successor(code);
      misses_next = '0;
    end
    if (hold_bad) begin
      expected_next = successor(expected);
      misses_next = misses_more;
      if (misses_more == MISS_LIMIT) begin
        synced_next = 1'b0;
        misses_next = '0;
      end
    end
    if (confirm) begin
      synced_next = 1'b1;
      candidate_next = 1'b0;
      expected_next = successor(code);
      misses_next = '0;
    end
    if (search) begin
      candidate_next = found;
      if (found) begin
        expected_next = successor(code);
        count_next = '0;
      end
    end
  end

  assign emit = hold_good | confirm;

endmodule

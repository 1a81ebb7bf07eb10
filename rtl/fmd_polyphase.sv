// Commutator and 64-path polyphase filter
//
// Samples from the FIFO go into a circular history of 64*TAPS slots, laid over the three
// two-port banks in blocks of 64 (bank = block mod 3). When the 32nd sample of a frame is in,
// the filter computes all 64 path values in 128 cycles with TAPS/2 lanes, each doing one
// complex-by-real product a cycle. Paths p and 63-p run together so that one coefficient read
// feeds two products, and the commutator writes only while the filter is not reading.
module fmd_polyphase #(parameter int TAPS = 6) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clk_core,
  input  logic        unit_clock_enable,
  input  logic        dp_clear,
  input  logic        mem_hold,
  input  logic        running,
  input  logic        clear_active,
  input  logic [7:0]  clear_addr,
  input  logic        fifo_valid,
  input  logic [27:0] fifo_data,
  output logic        fifo_pop,
  input  logic        coef_req,
  input  logic        coef_we,
  input  logic [7:0]  coef_index,
  input  logic [15:0] coef_wdata,
  output logic        coef_ack,
  output logic [15:0] coef_rdata,
  output logic        path_valid,
  output logic [5:0]  path_index,
  output logic [31:0] path_re,
  output logic [31:0] path_im,
  output logic        frame_done,
  input  logic [fmd_pkg::BIST_BUS_BITS-1:0] bist_bus,
  output logic [63:0] bist_q
);

  localparam int LANES = TAPS / 2;

  // run schedule, in steps from the cycle after the 32nd write
  localparam logic [7:0] COEF_READ_END = 8'd128;
  localparam logic [7:0] HIST_READ_FIRST = 8'd4;
  localparam logic [7:0] HIST_READ_END = 8'd132;
  localparam logic [7:0] COEF_CAPTURE_FIRST = 8'd3;
  localparam logic [7:0] COEF_CAPTURE_END = 8'd131;
  localparam logic [7:0] OUTPUT_FIRST = 8'd12;
  localparam logic [7:0] OUTPUT_END = 8'd138;
  localparam logic [7:0] RUN_LAST = 8'd138;

  initial begin
    assert (TAPS == 4 || TAPS == 6 || TAPS == 8);
  end

  // block of 64 slots or 32 coefficients to bank and upper address bits
  function automatic logic [1:0] bank_of(input logic [2:0] block);
    case (block)
      3'd0, 3'd3, 3'd6: bank_of = 2'd0;
      3'd1, 3'd4, 3'd7: bank_of = 2'd1;
      default: bank_of = 2'd2;
    endcase
  endfunction

  function automatic logic [1:0] row_of(input logic [2:0] block);
    case (block)
      3'd0, 3'd1, 3'd2: row_of = 2'd0;
      3'd3, 3'd4, 3'd5: row_of = 2'd1;
      default: row_of = 2'd2;
    endcase
  endfunction

  function automatic logic [2:0] block_minus(input logic [2:0] block, input logic [2:0] offset);
    logic [3:0] diff;
    diff = {1'b0, block} - {1'b0, offset};
    if (diff[3]) begin
      diff = diff + 4'(TAPS);
    end
    return diff[2:0];
  endfunction

  // run state
  logic       run;
  logic [7:0] step;
  logic       run_start;
  logic       hist_busy;

  // commutator
  logic [5:0] write_low;
  logic [2:0] write_block;
  logic       hist_write;
  logic [5:0] base_low;
  logic [2:0] base_block;

  assign hist_busy = run && (step < HIST_READ_END);
  assign fifo_pop = running && fifo_valid && !hist_busy && !clear_active;
  assign hist_write = fifo_pop;
  assign run_start = hist_write && (write_low[4:0] == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_low <= '0;
      write_block <= '0;
      base_low <= '0;
      base_block <= '0;
    end else if (dp_clear) begin
      write_low <= '0;
      write_block <= '0;
      base_low <= '0;
      base_block <= '0;
    end else if (hist_write) begin
      write_low <= write_low + 6'd1;
      if (write_low == 6'd63) begin
        write_block <= (write_block == 3'(TAPS - 1)) ? 3'd0 : write_block + 3'd1;
      end
      if (run_start) begin
        base_low <= write_low;
        base_block <= write_block;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      step <= '0;
    end else if (dp_clear) begin
      run <= 1'b0;
      step <= '0;
    end else if (run_start) begin
      run <= 1'b1;
      step <= '0;
    end else if (run) begin
      step <= step + 8'd1;
      if (step == RUN_LAST) begin
        run <= 1'b0;
      end
    end
  end

  // coefficient reads, one pair ahead of the history reads
  // Slot s of a pair reads blocks {s[0], k, s[1]} for k = 0, 1: A coefficients of two lanes
  // in slots 0 and 1, B coefficients in slots 2 and 3, never two on one bank.
  logic       coef_read_active;
  logic [1:0] coef_slot;
  logic [4:0] coef_pair;
  logic [2:0] filter_coef_req;
  logic [7:0] filter_coef_addr [3];

  assign coef_read_active = run && (step < COEF_READ_END);
  assign coef_slot = step[1:0];
  assign coef_pair = step[6:2];

  always_comb begin
    logic [2:0] block;
    logic [4:0] column;
    for (int c = 0; c < 3; c++) begin
      filter_coef_req[c] = 1'b0;
      filter_coef_addr[c] = '0;
    end
    column = coef_slot[1] ? ~coef_pair : coef_pair;
    for (int k = 0; k < 2; k++) begin
      block = {coef_slot[0], 1'(k), coef_slot[1]};
      if (coef_read_active && (int'(block) < TAPS)) begin
        filter_coef_req[bank_of(block)] = 1'b1;
        filter_coef_addr[bank_of(block)] = {1'b0, row_of(block), column};
      end
    end
  end

  // host coefficient access in a cycle that leaves the bank free
  logic [2:0] host_block;
  logic [1:0] host_bank;
  logic [7:0] host_addr;
  logic       host_issue;
  logic [3:0] host_pipe;
  logic [1:0] host_bank_pipe [3];
  logic       host_busy;

  assign host_block = coef_index[7:5];
  assign host_bank = bank_of(host_block);
  assign host_addr = {1'b0, row_of(host_block), coef_index[4:0]};
  assign host_busy = |host_pipe;
  assign host_issue = coef_req && !host_busy && !dp_clear && !filter_coef_req[host_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pipe <= '0;
    end else if (dp_clear) begin
      host_pipe <= '0;
    end else begin
      host_pipe <= {host_pipe[2:0], host_issue};
    end
  end

  always_ff @(posedge clk) begin
    host_bank_pipe[0] <= host_bank;
    host_bank_pipe[1] <= host_bank_pipe[0];
    host_bank_pipe[2] <= host_bank_pipe[1];
  end

  // coefficient banks
  logic [2:0]  coef_bank_req;
  logic [2:0]  coef_bank_we;
  logic [7:0]  coef_bank_addr [3];
  logic [15:0] coef_bank_rdata [3];
  logic [63:0] bist_q_coef [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      coef_bank_req[c] = filter_coef_req[c];
      coef_bank_we[c] = 1'b0;
      coef_bank_addr[c] = filter_coef_addr[c];
      if (host_issue && (host_bank == 2'(c))) begin
        coef_bank_req[c] = 1'b1;
        coef_bank_we[c] = coef_we;
        coef_bank_addr[c] = host_addr;
      end
    end
  end

  assign coef_ack = host_pipe[2];
  assign coef_rdata = (host_bank_pipe[2] == 2'd1) ? coef_bank_rdata[1] : ((host_bank_pipe[2] == 2'd2) ? coef_bank_rdata[2] : coef_bank_rdata[0]);

  fmd_sram_1p #(.WORDS(256), .BITS(16), .ID(fmd_pkg::ID_COEF0)) u_coef0 (
    .clk(clk), .mem_hold(mem_hold), .test_mode(test_mode), .clk_core(clk_core), .unit_clock_enable(unit_clock_enable),
    .req(coef_bank_req[0]), .we(coef_bank_we[0]), .addr(coef_bank_addr[0]), .wdata(coef_wdata),
    .rdata(coef_bank_rdata[0]),
    .bist_bus(bist_bus), .bist_q(bist_q_coef[0])
  );

  fmd_sram_1p #(.WORDS(256), .BITS(16), .ID(fmd_pkg::ID_COEF1)) u_coef1 (
    .clk(clk), .mem_hold(mem_hold), .test_mode(test_mode), .clk_core(clk_core), .unit_clock_enable(unit_clock_enable),
    .req(coef_bank_req[1]), .we(coef_bank_we[1]), .addr(coef_bank_addr[1]), .wdata(coef_wdata),
    .rdata(coef_bank_rdata[1]),
    .bist_bus(bist_bus), .bist_q(bist_q_coef[1])
  );

  fmd_sram_1p #(.WORDS(256), .BITS(16), .ID(fmd_pkg::ID_COEF2)) u_coef2 (
    .clk(clk), .mem_hold(mem_hold), .test_mode(test_mode), .clk_core(clk_core), .unit_clock_enable(unit_clock_enable),
    .req(coef_bank_req[2]), .we(coef_bank_we[2]), .addr(coef_bank_addr[2]), .wdata(coef_wdata),
    .rdata(coef_bank_rdata[2]),
    .bist_bus(bist_bus), .bist_q(bist_q_coef[2])
  );

  // history reads
  // Cycle c of pair j: c = 0 path j taps l, c = 1 path 63-j taps TAPS-1-l, c = 2 path 63-j
  // taps l, c = 3 path j taps TAPS-1-l. The lanes read consecutive blocks, so a bank never
  // sees more than two reads, and those come from lanes on different ports.
  logic       hist_read_active;
  logic [6:0] hist_step;
  logic [4:0] hist_pair;
  logic [1:0] hist_phase;
  logic [5:0] read_path;
  logic [6:0] read_diff;
  logic [2:0] read_base;
  logic [2:0] lane_block [LANES];
  logic [1:0] lane_bank [LANES];
  logic [7:0] lane_addr [LANES];

  assign hist_step = 7'(step - HIST_READ_FIRST);
  assign hist_read_active = run && (step >= HIST_READ_FIRST) && (step < HIST_READ_END);
  assign hist_pair = hist_step[6:2];
  assign hist_phase = hist_step[1:0];
  assign read_path = (hist_phase[0] ^ hist_phase[1]) ? {1'b1, ~hist_pair} : {1'b0, hist_pair};
  assign read_diff = {1'b0, base_low} - {1'b0, read_path};
  assign read_base = read_diff[6] ? block_minus(base_block, 3'd1) : base_block;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_address
    assign lane_block[l] = hist_phase[0] ? block_minus(read_base, 3'(TAPS - 1 - l)) : block_minus(read_base, 3'(l));
    assign lane_bank[l] = bank_of(lane_block[l]);
    assign lane_addr[l] = {row_of(lane_block[l]), read_diff[5:0]};
  end

  // history banks: port A for the commutator, the clear and the low lanes, port B for the high lanes
  logic [2:0]  hist_a_req;
  logic [2:0]  hist_a_we;
  logic [7:0]  hist_a_addr [3];
  logic [31:0] hist_a_wdata [3];
  logic [31:0] hist_a_rdata [3];
  logic [2:0]  hist_b_req;
  logic [7:0]  hist_b_addr [3];
  logic [31:0] hist_b_rdata [3];
  logic [63:0] bist_q_hist [3];
  logic [1:0]  write_bank;
  logic [7:0]  write_addr;

  assign write_bank = bank_of(write_block);
  assign write_addr = {row_of(write_block), write_low};

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      hist_a_req[b] = 1'b0;
      hist_a_we[b] = 1'b0;
      hist_a_addr[b] = write_addr;
      hist_a_wdata[b] = {4'd0, fifo_data};
      hist_b_req[b] = 1'b0;
      hist_b_addr[b] = '0;
    end
    if (clear_active) begin
      for (int b = 0; b < 3; b++) begin
        hist_a_req[b] = 1'b1;
        hist_a_we[b] = 1'b1;
        hist_a_addr[b] = clear_addr;
        hist_a_wdata[b] = '0;
      end
    end else if (hist_write) begin
      hist_a_req[write_bank] = 1'b1;
      hist_a_we[write_bank] = 1'b1;
    end else if (hist_read_active) begin
      for (int l = 0; l < LANES; l++) begin
        if (4 * l < TAPS) begin
          hist_a_req[lane_bank[l]] = 1'b1;
          hist_a_addr[lane_bank[l]] = lane_addr[l];
        end else begin
          hist_b_req[lane_bank[l]] = 1'b1;
          hist_b_addr[lane_bank[l]] = lane_addr[l];
        end
      end
    end
  end

  fmd_sram_2p #(.WORDS(256), .BITS(32), .ID(fmd_pkg::ID_HIST0)) u_hist0 (
    .clk(clk), .mem_hold(mem_hold), .test_mode(test_mode), .clk_core(clk_core), .unit_clock_enable(unit_clock_enable),
    .a_req(hist_a_req[0]), .a_we(hist_a_we[0]), .a_addr(hist_a_addr[0]), .a_wdata(hist_a_wdata[0]),
    .a_rdata(hist_a_rdata[0]),
    .b_req(hist_b_req[0]), .b_addr(hist_b_addr[0]), .b_rdata(hist_b_rdata[0]),
    .bist_bus(bist_bus), .bist_q(bist_q_hist[0])
  );

  fmd_sram_2p #(.WORDS(256), .BITS(32), .ID(fmd_pkg::ID_HIST1)) u_hist1 (
    .clk(clk), .mem_hold(mem_hold), .test_mode(test_mode), .clk_core(clk_core), .unit_clock_enable(unit_clock_enable),
    .a_req(hist_a_req[1]), .a_we(hist_a_we[1]), .a_addr(hist_a_addr[1]), .a_wdata(hist_a_wdata[1]),
    .a_rdata(hist_a_rdata[1]),
    .b_req(hist_b_req[1]), .b_addr(hist_b_addr[1]), .b_rdata(hist_b_rdata[1]),
    .bist_bus(bist_bus), .bist_q(bist_q_hist[1])
  );

  fmd_sram_2p #(.WORDS(256), .BITS(32), .ID(fmd_pkg::ID_HIST2)) u_hist2 (
    .clk(clk), .mem_hold(mem_hold), .test_mode(test_mode), .clk_core(clk_core), .unit_clock_enable(unit_clock_enable),
    .a_req(hist_a_req[2]), .a_we(hist_a_we[2]), .a_addr(hist_a_addr[2]), .a_wdata(hist_a_wdata[2]),
    .a_rdata(hist_a_rdata[2]),
    .b_req(hist_b_req[2]), .b_addr(hist_b_addr[2]), .b_rdata(hist_b_rdata[2]),
    .bist_bus(bist_bus), .bist_q(bist_q_hist[2])
  );

  assign bist_q = bist_q_hist[0] | bist_q_hist[1] | bist_q_hist[2] | bist_q_coef[0] | bist_q_coef[1] | bist_q_coef[2];

  // coefficient capture and multiplier operand
  // A and B of lane l arrive three cycles after their slot. The multiplier takes A before
  // phases 0 and 1 of the pair and B before phases 2 and 3.
  logic       capture_active;
  logic [1:0] capture_slot;

  assign capture_active = run && (step >= COEF_CAPTURE_FIRST) && (step < COEF_CAPTURE_END);
  assign capture_slot = 2'(step - COEF_CAPTURE_FIRST);

  logic signed [15:0] coef_mul [LANES];

  // one gate per capture slot; slots 1 and 3 serve lanes 2 and 3 only
  logic [3:0] gclk_capture;

  for (genvar c = 0; c < 4; c++) begin : g_capture_gate
    if (c % 2 == 0 || LANES > 2) begin : g_used
      fmd_clock_gate u_gate_capture (
        .clk(clk_core), .enable(unit_clock_enable & (capture_active && (capture_slot == 2'(c)))), .test_mode(test_mode),
        .gclk(gclk_capture[c])
      );
    end
  end

  // The operand is read by the products of steps 8 to 135, so it loads on odd steps of a run only.
  logic operand_load;
  logic gclk_operand;
  assign operand_load = run && step[0];
  fmd_clock_gate u_gate_operand (.clk(clk_core), .enable(unit_clock_enable & operand_load), .test_mode(test_mode), .gclk(gclk_operand));

  for (genvar l = 0; l < LANES; l++) begin : g_lane_coef
    localparam logic [2:0] BLOCK_A = 3'(2 * l);
    localparam logic [2:0] BLOCK_B = 3'(2 * l + 1);
    localparam int BANK_A = (2 * l) % 3;
    localparam int BANK_B = (2 * l + 1) % 3;

    logic signed [15:0] coef_a;
    logic signed [15:0] coef_b;

    always_ff @(posedge gclk_capture[{1'b0, BLOCK_A[2]}]) begin
      coef_a <= coef_bank_rdata[BANK_A];
    end

    always_ff @(posedge gclk_capture[{1'b1, BLOCK_B[2]}]) begin
      coef_b <= coef_bank_rdata[BANK_B];
    end

    always_ff @(posedge gclk_operand) begin
      coef_mul[l] <= step[1] ? coef_a : coef_b;
    end
  end

  // rotator and lane multipliers
  // Words come back at steps 7 to 134 and their sums leave by step 137, so the whole lane
  // pipeline loads only while a run is on.
  logic [1:0] lane_bank_pipe [3][LANES];
  logic signed [13:0] sample_i [LANES];
  logic signed [13:0] sample_q [LANES];
  logic signed [29:0] product_i [LANES];
  logic signed [29:0] product_q [LANES];
  logic gclk_run;

  fmd_clock_gate u_gate_run (.clk(clk_core), .enable(unit_clock_enable & run), .test_mode(test_mode), .gclk(gclk_run));

  always_ff @(posedge gclk_run) begin
    lane_bank_pipe[0] <= lane_bank;
    lane_bank_pipe[1] <= lane_bank_pipe[0];
    lane_bank_pipe[2] <= lane_bank_pipe[1];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [1:0]  bank;
    logic [31:0] port [3];
    logic [27:0] word;
    assign bank = lane_bank_pipe[2][l];
    assign port = (4 * l < TAPS) ? hist_a_rdata : hist_b_rdata;
    assign word = (bank == 2'd1) ? port[1][27:0] : ((bank == 2'd2) ? port[2][27:0] : port[0][27:0]);

    always_ff @(posedge gclk_run) begin
      sample_i[l] <= word[27:14];
      sample_q[l] <= word[13:0];
      product_i[l] <= coef_mul[l] * sample_i[l];
      product_q[l] <= coef_mul[l] * sample_q[l];
    end
  end

  // lane sum
  logic signed [31:0] lane_sum_i;
  logic signed [31:0] lane_sum_q;

  always_ff @(posedge gclk_run) begin
    logic signed [31:0] sum_i;
    logic signed [31:0] sum_q;
    sum_i = '0;
    sum_q = '0;
    for (int l = 0; l < LANES; l++) begin
      sum_i = sum_i + 32'(product_i[l]);
      sum_q = sum_q + 32'(product_q[l]);
    end
    lane_sum_i <= sum_i;
    lane_sum_q <= sum_q;
  end

  // pair accumulation and rounding
  // Sums arrive as path j tap set 1, path 63-j set 1, path 63-j set 2, path j set 2.
  logic signed [31:0] hold_i [2];
  logic signed [31:0] hold_q [2];
  logic               output_active;
  logic [6:0]         output_step;
  logic signed [22:0] path_sum_i;
  logic signed [22:0] path_sum_q;

  // hold k takes the sums of steps 2 mod 4 (k = 0) and 3 mod 4 (k = 1) of a run
  for (genvar k = 0; k < 2; k++) begin : g_hold
    logic gclk_hold;
    fmd_clock_gate u_gate_hold (
      .clk(clk_core), .enable(unit_clock_enable & (run && step[1] && (step[0] == 1'(k)))), .test_mode(test_mode), .gclk(gclk_hold)
    );

    logic signed [31:0] sum_i;
    logic signed [31:0] sum_q;

    always_ff @(posedge gclk_hold) begin
      sum_i <= lane_sum_i;
      sum_q <= lane_sum_q;
    end

    assign hold_i[k] = sum_i;
    assign hold_q[k] = sum_q;
  end

  assign output_step = 7'(step - OUTPUT_FIRST);
  assign output_active = run && (step >= OUTPUT_FIRST) && (step < OUTPUT_END) && !output_step[1];
  assign path_sum_i = 23'((33'(hold_i[~step[0]]) + 33'(lane_sum_i) + 33'sd512) >>> 10);
  assign path_sum_q = 23'((33'(hold_q[~step[0]]) + 33'(lane_sum_q) + 33'sd512) >>> 10);

  logic gclk_path;
  fmd_clock_gate u_gate_path (.clk(clk_core), .enable(unit_clock_enable & output_active), .test_mode(test_mode), .gclk(gclk_path));

  always_ff @(posedge gclk_path) begin
    path_re <= 32'(path_sum_i);
    path_im <= 32'(path_sum_q);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_valid <= 1'b0;
      path_index <= '0;
      frame_done <= 1'b0;
    end else if (dp_clear) begin
      path_valid <= 1'b0;
      path_index <= '0;
      frame_done <= 1'b0;
    end else begin
      path_valid <= output_active;
      if (output_active) begin
        path_index <= output_step[0] ? {1'b0, output_step[6:2]} : {1'b1, ~output_step[6:2]};
      end
      frame_done <= run && (step == RUN_LAST);
    end
  end

  // every macro port sees at most one access a cycle
  for (genvar b = 0; b < 3; b++) begin : g_port_check
    logic [3:0] a_users;
    logic [3:0] b_users;
    always_comb begin
      a_users = {3'd0, clear_active} + {3'd0, hist_write};
      b_users = '0;
      for (int l = 0; l < LANES; l++) begin
        if (hist_read_active && (lane_bank[l] == 2'(b))) begin
          if (4 * l < TAPS) begin
            a_users = a_users + 4'd1;
          end else begin
            b_users = b_users + 4'd1;
          end
        end
      end
    end
    assert property (@(posedge clk) disable iff (!rst_n) a_users <= 4'd1);
    assert property (@(posedge clk) disable iff (!rst_n) b_users <= 4'd1);
    assert property (@(posedge clk) disable iff (!rst_n) !(host_issue && (host_bank == 2'(b)) && filter_coef_req[b]));
  end

  // at most two coefficient reads a cycle
  assert property (@(posedge clk) disable iff (!rst_n) $countones(filter_coef_req) <= 2);

  // A slot is written only after its last read in the frame, since the commutator stops
  // while the filter reads and starts a frame only once the previous run is over.
  assert property (@(posedge clk) disable iff (!rst_n) hist_write |-> !hist_busy);
  assert property (@(posedge clk) disable iff (!rst_n) run_start |-> !run);

endmodule

// Four-state reset check of fmd: control outputs known once a reset has acted
module fmd_xcheck_tb;

  localparam int ACCESS_LIMIT = 200;
  localparam int WORD_WAIT_LIMIT = 8000;
  localparam logic [31:0] ID_VALUE = 32'h464D_4401;

  // clocks, started apart so that no edges line up
  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic clk_reg = 1'b0;

  initial forever #3.65 clk_core = ~clk_core;

  initial begin
    #1.3;
    forever #9.765625 clk_fe = ~clk_fe;
  end

  initial begin
    #2.9;
    forever #20 clk_reg = ~clk_reg;
  end

  // ports
  logic        rst_core_n;
  logic        rst_fe_n;
  logic        rst_reg_n;
  logic        fe_valid;
  logic [13:0] fe_i;
  logic [13:0] fe_q;
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        out_valid;
  logic        out_ready;
  logic [39:0] out_data;
  logic        bist_en;
  logic [3:0]  bist_sel;
  logic        bist_port;
  logic [7:0]  bist_addr;
  logic        bist_we;
  logic        bist_re;
  logic [63:0] bist_wdata;
  logic [63:0] bist_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  fmd dut (
    .clk_core(clk_core),
    .clk_fe(clk_fe),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_fe_n(rst_fe_n),
    .rst_reg_n(rst_reg_n),
    .fe_valid(fe_valid),
    .fe_i(fe_i),
    .fe_q(fe_q),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_port(bist_port),
    .bist_addr(bist_addr),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_wdata(bist_wdata),
    .bist_rdata(bist_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

`ifdef FMD_XCHECK_FAULT
  // Known-bad design for the check itself: the output stage never sees its
  // reset, so out_valid must stay unknown while out_ready is low.
  initial force dut.u_out.u_port.rst_n = 1'b1;
`endif

  // static inputs: functional mode, memory test idle
  initial begin
    bist_en = 1'b0;
    bist_sel = 4'd0;
    bist_port = 1'b0;
    bist_addr = 8'd0;
    bist_we = 1'b0;
    bist_re = 1'b0;
    bist_wdata = 64'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
  end

  // front end: one sample every fourth clk_fe cycle, broadband from an LFSR
  logic [1:0]  fe_phase = 2'd0;
  logic [31:0] fe_lfsr = 32'h1234_5678;

  initial begin
    fe_valid = 1'b0;
    fe_i = 14'd0;
    fe_q = 14'd0;
  end

  always @(posedge clk_fe) begin
    fe_phase <= fe_phase + 2'd1;
    fe_valid <= (fe_phase == 2'd0);
    if (fe_phase == 2'd0) begin
      fe_lfsr <= {fe_lfsr[30:0], fe_lfsr[31] ^ fe_lfsr[21] ^ fe_lfsr[1] ^ fe_lfsr[0]};
      fe_i <= 14'($signed(fe_lfsr[13:0]) >>> 3);
      fe_q <= 14'($signed(fe_lfsr[29:16]) >>> 3);
    end
  end

  // output sink: ready about three cycles in four, held low around resets
  logic [15:0] ready_lfsr = 16'hACE1;
  logic        hold_ready = 1'b1;
  int          words = 0;
  int          audio_words = 0;
  int          rds_words = 0;

  initial out_ready = 1'b0;

  always @(posedge clk_core) begin
    ready_lfsr <= {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    out_ready <= ~hold_ready & (ready_lfsr[1:0] != 2'b00);
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      words++;
      if (out_data[39:38] == 2'd0) begin
        audio_words++;
      end else begin
        rds_words++;
      end
    end
  end

  // Control outputs are those a neighbour acts on without qualification:
  // reg_ack and out_valid, and the kind and station tag of out_data while
  // out_valid is high, because they steer the word at the receiver. Payloads
  // (reg_rdata, the rest of out_data, bist_rdata) and scan_out are data.
  bit core_armed = 1'b0;
  bit reg_armed = 1'b0;
  int misses = 0;
  int reported = 0;

  task automatic miss(input string what);
    misses++;
    if (reported < 20) begin
      reported++;
      $error("XCHECK MISS at %0.3f ns: %s is unknown", $realtime, what);
    end
  endtask

  always @(negedge clk_core) begin
    if (core_armed) begin
      if ($isunknown(out_valid)) begin
        miss("out_valid");
      end else if (out_valid && $isunknown(out_data[39:32])) begin
        miss("out_data[39:32] (kind and station) with out_valid high");
      end
    end
  end

  always @(negedge clk_reg) begin
    if (reg_armed && $isunknown(reg_ack)) begin
      miss("reg_ack");
    end
  end

  // checkpoints: each passes if no miss came since the last one
  int passed = 0;
  int failed = 0;
  int misses_seen = 0;

  task automatic checkpoint(input string name);
    bit known;

    known = !$isunknown({reg_ack, out_valid});
    if (known && misses == misses_seen) begin
      passed++;
      $display("XCHECK PASS %s (%0.3f ns, %0d words out)", name, $realtime, words);
    end else begin
      failed++;
      $error("XCHECK FAIL %s (%0.3f ns, %0d misses, reg_ack %b, out_valid %b)", name, $realtime,
        misses - misses_seen, reg_ack, out_valid);
    end
    misses_seen = misses;
  endtask

  // register port host
  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 12'd0;
    reg_wdata = 32'd0;
  end

  // An access gives up when the port's own reset is asserted, as the host
  // side of the port is reset with it.
  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int cycles;

    done = 1'b0;
    rdata = 'x;
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    cycles = 0;
    do begin
      @(posedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b1 && rst_reg_n === 1'b1 && cycles < ACCESS_LIMIT);
    if (reg_ack === 1'b1) begin
      rdata = reg_rdata;
      done = 1'b1;
    end
    reg_req <= 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < ACCESS_LIMIT) begin
      @(posedge clk_reg);
      cycles++;
    end
    if (rst_reg_n === 1'b1 && (!done || reg_ack !== 1'b0)) begin
      $error("XCHECK access to 0x%03h not completed", addr);
      failed++;
    end
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit done;

    reg_access(1'b1, addr, wdata, rdata, done);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] rdata);
    bit done;

    reg_access(1'b0, addr, 32'd0, rdata, done);
  endtask

  // host set-up
  int taps = 0;

  task automatic load_coefficients();
    for (int n = 0; n < 32 * taps; n++) begin
      reg_write(12'h100 + 12'(n), 32'((n * 37 + 11) % 2048));
    end
  endtask

  task automatic start_stations();
    for (int s = 0; s < 48; s++) begin
      reg_write(12'h040 + 12'(s), {22'd0, 1'(s % 2), 1'b1, 2'b00, 6'(s + 8)});
    end
    reg_write(12'h001, 32'd1);
  endtask

  task automatic wait_words(input int count, input string name);
    int start;
    int cycles;

    start = words;
    cycles = 0;
    while (words < start + count && cycles < WORD_WAIT_LIMIT) begin
      @(posedge clk_core);
      cycles++;
    end
    if (words < start + count) begin
      $error("XCHECK FAIL %s: %0d of %0d output words in %0d cycles", name, words - start, count, cycles);
      failed++;
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Resets are held 250 ns, above the 200 ns that lets every domain see
  // them, and start off any clock edge.
  localparam realtime RESET_TIME = 250.0;

  logic [31:0] value;

  initial begin
    // power-up: all resets together, released in turn
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    rst_reg_n = 1'b0;
    #(RESET_TIME);
    core_armed = 1'b1;
    reg_armed = 1'b1;
    checkpoint("power-up, all resets asserted");
    #13.1 rst_reg_n = 1'b1;
    #37.7 rst_fe_n = 1'b1;
    #21.4 rst_core_n = 1'b1;
    core_cycles(300);
    hold_ready = 1'b0;
    reg_read(12'h000, value);
    if (value !== ID_VALUE) begin
      $error("XCHECK ID reads %h", value);
      failed++;
    end
    reg_read(12'h002, value);
    taps = int'(value[15:8]);
    if (!(taps inside {4, 6, 8})) begin
      $error("XCHECK STATUS reads %h, no valid TAPS", value);
      failed++;
    end
    checkpoint("power-up, after release and clear");

    // traffic: coefficients, stations, run
    load_coefficients();
    start_stations();
    wait_words(24, "first words");
    checkpoint("running");

    // core reset alone, mid-traffic
    #0.7 hold_ready = 1'b1;
    rst_core_n = 1'b0;
    #(RESET_TIME) checkpoint("core reset asserted");
    rst_core_n = 1'b1;
    core_cycles(300);
    checkpoint("core reset released and cleared");
    hold_ready = 1'b0;
    start_stations();
    wait_words(24, "words after core reset");
    checkpoint("running after core reset");

    // front-end reset alone, mid-traffic
    #3.3 rst_fe_n = 1'b0;
    #(RESET_TIME) checkpoint("front-end reset asserted");
    rst_fe_n = 1'b1;
    wait_words(24, "words after front-end reset");
    checkpoint("running after front-end reset");

    // register port reset alone, in the middle of a read
    fork
      reg_read(12'h002, value);
      begin
        @(posedge reg_req);
        repeat (2) @(posedge clk_reg);
        #5.9 rst_reg_n = 1'b0;
      end
    join
    #(RESET_TIME) checkpoint("register port reset asserted");
    rst_reg_n = 1'b1;
    reg_read(12'h000, value);
    if (value !== ID_VALUE) begin
      $error("XCHECK ID reads %h after the register port reset", value);
      failed++;
    end
    wait_words(24, "words after register port reset");
    checkpoint("running after register port reset");

    // all resets together, mid-traffic, released together
    #1.9 hold_ready = 1'b1;
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    rst_reg_n = 1'b0;
    #(RESET_TIME) checkpoint("all resets asserted");
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    rst_reg_n = 1'b1;
    core_cycles(300);
    checkpoint("all resets released and cleared");
    hold_ready = 1'b0;
    start_stations();
    wait_words(24, "words after all resets");
    checkpoint("running after all resets");

    $display("XCHECK words out: %0d (%0d audio, %0d RDS)", words, audio_words, rds_words);
    $display("xcheck: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $error("XCHECK FAIL: time-out");
    $finish;
  end

endmodule

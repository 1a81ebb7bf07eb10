// Memory test entered in the cycles in which the output port loads a word
module fmd_out_hold_tb;

  import fmd_tb_pkg::*;

  // register map
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h008;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h009;
  localparam logic [11:0] ADDR_PILOT_PRESENT = 12'h010;
  localparam logic [11:0] ADDR_RDS_SYNC = 12'h012;

  localparam logic [31:0] STATUS_RUNNING = 32'h1;
  localparam logic [31:0] STATUS_CLEARING = 32'h2;
  localparam logic [31:0] STATUS_TEST = 32'h4;
  localparam logic [31:0] STATUS_FLAGS = 32'h7;

  // frame whose first word starts the wait for each entry
  localparam int ENTRY_FRAME = 4;
  // words in the output FIFO before a receiver pause ends, well below its 16
  localparam int BACKLOG = 8;
  localparam int WAIT_CYCLES = 5000;

  // clocks, with the phases of the top-level testbench
  real core_period_ns = 7.30;
  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #1.3;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #4.1;
    forever #9.765625 clk_fe = ~clk_fe;
  end

  initial begin
    #11.7;
    forever #20.0 clk_reg = ~clk_reg;
  end

  // design
  logic        rst_core_n = 1'b0;
  logic        rst_fe_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        fe_valid = 1'b0;
  logic [13:0] fe_i = '0;
  logic [13:0] fe_q = '0;
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        out_valid;
  logic        out_ready;
  logic [39:0] out_data;
  logic        bist_en = 1'b0;
  logic [63:0] bist_rdata;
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
    .bist_sel(4'd15),
    .bist_port(1'b0),
    .bist_addr(8'd0),
    .bist_we(1'b0),
    .bist_re(1'b0),
    .bist_wdata(64'd0),
    .bist_rdata(bist_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // register host and output receiver
  int host_errors;
  int sink_errors;
  int errors = 0;

  fmd_tb_host host (
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .rst_core_n(rst_core_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .errors(host_errors)
  );

  fmd_tb_sink sink (
    .clk(clk_core),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready),
    .errors(sink_errors)
  );

  // verdict
  bit finished = 1'b0;
  event never;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
    end
  endtask

  task automatic finish_run();
    int total;
    if (finished) begin
      @(never);
    end
    finished = 1'b1;
    total = errors + host_errors + sink_errors;
    $display("summary: %0d register accesses, %0d words received", host.accesses, sink.received);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors (bench %0d, register port %0d, output stream %0d)", total, errors,
               host_errors, sink_errors);
    end
    $finish;
    @(never);
  endtask

  // watchdog, in simulated time
  localparam real DEADLINE_NS = 600000.0;

  initial begin
    forever begin
      #10000;
      if ($realtime > DEADLINE_NS) begin
        fail("watchdog: the run took too long in simulated time");
        finish_run();
      end
    end
  end

  // case files
  string case_name = "workload_64";
  logic [63:0] samples[$];
  logic [63:0] setup_writes[$];
  logic [63:0] counts[$];
  int case_frames = 0;

  task automatic load_case();
    logic [63:0] words[$];
    string base;

    base = {"tests/cases/", case_name};
    if (read_hex({base, ".count.hex"}, 8, counts) != 9
        || read_hex({base, ".fe.hex"}, 7, samples) != int'(counts[0])
        || read_hex({base, ".regs.hex"}, 11, setup_writes) != int'(counts[2])
        || read_hex({base, ".expect.hex"}, 10, words) != int'(counts[1])) begin
      fail($sformatf("case %s does not match its count file", case_name));
      finish_run();
    end
    case_frames = samples.size() / 32;
    sink.load(words);
    if (sink.words_before(ENTRY_FRAME + 3) <= sink.words_before(ENTRY_FRAME) + BACKLOG) begin
      fail($sformatf("case %s gives too few words after frame %0d", case_name, ENTRY_FRAME));
      finish_run();
    end
  endtask

  // front-end source, one sample in every four clk_fe cycles, driven 1 ns after the edge
  bit fe_on = 1'b0;
  int fe_next = 0;
  int fe_phase = 0;

  always @(posedge clk_fe) begin
    #1;
    fe_valid = 1'b0;
    if (fe_on) begin
      if (fe_phase == 0 && fe_next < samples.size()) begin
        fe_valid = 1'b1;
        fe_i = samples[fe_next][27:14];
        fe_q = samples[fe_next][13:0];
        fe_next++;
      end
      fe_phase = (fe_phase + 1) % 4;
    end
  end

  task automatic feed_stop();
    @(posedge clk_fe);
    #2;
    fe_on = 1'b0;
  endtask

  // Memory test entries as the output port sees them. The flush of an entry is bist_active,
  // which rises two edges after bist_en is sampled, and its first edge is counted when the port
  // loads a word there (1.1) or would load one (1.2). The bench reads the port inside the design,
  // as the sign-off's testbench never does, and every entry must land in a load.
  int entries_ready_high = 0;
  int entries_ready_low = 0;
  int entries_valid_high = 0;
  int entries_from_skid = 0;
  logic flush_before = 1'b0;

  always @(posedge clk_core) begin
    if (dut.u_out.u_port.flush && !flush_before && dut.u_out.u_port.load && dut.u_out.u_port.next_valid) begin
      if (out_ready) begin
        entries_ready_high++;
      end else begin
        entries_ready_low++;
      end
      if (out_valid) begin
        entries_valid_high++;
      end
      if (dut.u_out.u_port.skid_valid) begin
        entries_from_skid++;
      end
    end
    flush_before = dut.u_out.u_port.flush;
  end

  // common steps
  task automatic wait_status(input logic [31:0] value, input string what);
    logic [31:0] data;
    for (int tries = 0; tries < 100; tries++) begin
      host.read(ADDR_STATUS, data);
      if ((data & STATUS_FLAGS) == value) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS stays 0x%08h", what, data));
  endtask

  task automatic wait_next_word(input int count, input real timeout_ns);
    real limit;
    limit = $realtime + timeout_ns;
    while (sink.next_word < count && $realtime < limit) begin
      @(posedge clk_core);
    end
    if (sink.next_word < count) begin
      fail($sformatf("%0d words in, %0d awaited", sink.next_word, count));
    end
  endtask

  task automatic power_on();
    repeat (6) @(posedge clk_reg);
    #3.1 rst_reg_n = 1'b1;
    #7.9 rst_fe_n = 1'b1;
    #5.3 rst_core_n = 1'b1;
    host.armed = 1'b1;
    sink.armed = 1'b1;
    sink.quiet = 1'b1;
    wait_status('0, "clear sequence after power-on reset");
  endtask

  // RUN set, then the case from sample 0 with the comparison from its first word
  task automatic start_case();
    host.write(ADDR_CONTROL, 32'h1);
    wait_status(STATUS_RUNNING, "RUN set");
    sink.restart(1'b0);
    sink.quiet = 1'b0;
    sink.flush_allowed = 1'b0;
    @(posedge clk_fe);
    #2;
    fe_next = 0;
    fe_phase = 0;
    fe_on = 1'b1;
  endtask

  // Ends a one-cycle bist_en pulse raised 2 ns after the last edge, so that the receiver has
  // taken its step, then waits for the clear sequence. The receiver expects out_valid low from
  // the flush on.
  task automatic memory_test_end(input string when);
    logic [31:0] data;
    @(posedge clk_core);
    #2;
    bist_en = 1'b0;
    repeat (3) @(posedge clk_core);
    #1;
    host.read(ADDR_STATUS, data);
    if ((data & STATUS_FLAGS) != STATUS_CLEARING && (data & STATUS_FLAGS) != STATUS_TEST) begin
      fail($sformatf("STATUS reads 0x%08h just after memory test %s", data, when));
    end
    wait_status('0, {"clear sequence after memory test ", when});
    host.check(ADDR_CONTROL, '1, 32'h0, {"CONTROL after memory test ", when});
    host.check(ADDR_FRAME_COUNT, '1, 32'h0, {"FRAME_COUNT after memory test ", when});
  endtask

  task automatic memory_test_start();
    bist_en = 1'b1;
    sink.flush_allowed = 1'b1;
    sink.quiet_delay = 3;
  endtask

  // Memory test entered as a word comes into the FIFO. A word kept by the output stream at edge
  // k is pushed at k + 1 and loaded into the port at k + 2, where the flush of a bist_en sampled
  // at k arrives too. With ready_low, out_ready is taken low once the port and the FIFO are
  // empty, and the entry waits for the next word, which the port loads with out_valid low.
  task automatic memory_test_at_word(input bit ready_low, input string when);
    int waited;
    bit empty;
    bit word;
    waited = 0;
    do begin
      @(posedge clk_core);
      #2;
      waited++;
      empty = !out_valid && dut.u_out.empty && !dut.u_out.word_valid;
      word = dut.u_out.audio_keep || dut.u_out.rds_keep;
      if (ready_low && empty) begin
        sink.ready_mode = sink.READY_LOW;
      end
    end while (!(word && (!ready_low || empty)) && waited < WAIT_CYCLES);
    if (waited >= WAIT_CYCLES) begin
      fail($sformatf("no word came within %0d cycles for memory test %s", WAIT_CYCLES, when));
      return;
    end
    memory_test_start();
    memory_test_end(when);
  endtask

  // Memory test entered as a receiver pause ends. out_ready is high from the second edge after
  // the call on, and the entry meets the port's load number `load` from there (0 loads the word
  // of the skid register).
  task automatic memory_test_in_drain(input int load, input string when);
    @(posedge clk_core);
    #2;
    if (load == 0) begin
      memory_test_start();
      @(posedge clk_core);
      #2;
      bist_en = 1'b0;
      sink.ready_mode = sink.READY_ALWAYS;
    end else begin
      sink.ready_mode = sink.READY_ALWAYS;
      repeat (load - 1) @(posedge clk_core);
      #2;
      memory_test_start();
    end
    memory_test_end(when);
  endtask

  // a receiver pause from the next word until the FIFO holds BACKLOG words
  task automatic receiver_pause();
    int waited;
    wait_next_word(sink.words_before(ENTRY_FRAME) + 1, 40000.0);
    @(posedge clk_core);
    #2;
    sink.ready_mode = sink.READY_LOW;
    waited = 0;
    while (dut.u_out.used < 5'(BACKLOG) && waited < WAIT_CYCLES) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= WAIT_CYCLES) begin
      fail($sformatf("the FIFO holds %0d words after %0d cycles of out_ready low", dut.u_out.used, waited));
    end
  endtask

  task automatic check_entries(input int ready_high, input int ready_low, input string when);
    if (entries_ready_high != ready_high || entries_ready_low != ready_low) begin
      fail($sformatf("memory test %s did not land in a load of the output port (%0d with out_ready high, %0d low)",
                     when, entries_ready_high, entries_ready_low));
    end
  endtask

  // the run
  initial begin
    if ($timeunit != -9 || $timeprecision > -12) begin
      fail("the bench needs a time unit of 1 ns and a precision of 1 ps or finer");
      finish_run();
    end
    void'($value$plusargs("case=%s", case_name));
    load_case();
    power_on();
    foreach (setup_writes[i]) begin
      host.write(setup_writes[i][43:32], setup_writes[i][31:0]);
    end

    // out_ready high, as a word comes in
    start_case();
    wait_next_word(sink.words_before(ENTRY_FRAME) + 1, 40000.0);
    memory_test_at_word(1'b0, "with out_ready high");
    check_entries(1, 0, "with out_ready high");
    feed_stop();

    // out_ready low from a gap in the stream, as the next word comes into the empty port
    start_case();
    wait_next_word(sink.words_before(ENTRY_FRAME) + 1, 40000.0);
    memory_test_at_word(1'b1, "with out_ready low");
    check_entries(1, 1, "with out_ready low");
    sink.ready_mode = sink.READY_ALWAYS;
    feed_stop();

    // RUN cleared in a receiver pause, then the entry on the skid register's word as out_ready
    // rises. The words held must all be there.
    start_case();
    receiver_pause();
    host.write(ADDR_CONTROL, 32'h0);
    feed_stop();
    host.check(ADDR_STATUS, STATUS_FLAGS, '0, "STATUS with RUN cleared");
    host.check(ADDR_DROP_COUNT, '1, 32'h0, "DROP_COUNT in the receiver pause");
    memory_test_in_drain(0, "in a pause as out_ready rises");
    check_entries(2, 1, "in a pause as out_ready rises");

    // running, the entry on the third load after a receiver pause
    start_case();
    receiver_pause();
    memory_test_in_drain(2, "as words leave after a receiver pause");
    check_entries(3, 1, "as words leave after a receiver pause");
    feed_stop();
    if (entries_valid_high != 2 || entries_from_skid != 1) begin
      fail($sformatf("%0d entries with out_valid high, 2 planned, and %0d on the skid register's word, 1 planned",
                     entries_valid_high, entries_from_skid));
    end

    // restart, the whole case with out_ready at random
    host.write(ADDR_DROP_COUNT, 32'h0);
    start_case();
    sink.ready_mode = sink.READY_RANDOM;
    wait_next_word(sink.words_before(case_frames), 40000.0 + 2500.0 * real'(case_frames));
    #8000;
    if (sink.next_word != sink.words_before(case_frames)) begin
      fail($sformatf("%0d words out of the %0d expected from %0d frames", sink.next_word,
                     sink.words_before(case_frames), case_frames));
    end

    host.check(ADDR_FRAME_COUNT, '1, case_frames, "FRAME_COUNT at the end");
    host.check(ADDR_DROP_COUNT, '1, 32'h0, "DROP_COUNT at the end");
    host.check(ADDR_PILOT_PRESENT, '1, counts[5][31:0], "PILOT_PRESENT0 at the end");
    host.check(ADDR_PILOT_PRESENT + 12'd1, '1, counts[6][31:0], "PILOT_PRESENT1 at the end");
    host.check(ADDR_RDS_SYNC, '1, counts[7][31:0], "RDS_SYNC0 at the end");
    host.check(ADDR_RDS_SYNC + 12'd1, '1, counts[8][31:0], "RDS_SYNC1 at the end");
    $display("memory test entries in output port loads: %0d with out_ready high, %0d with out_ready low, %0d with out_valid high, %0d on the skid register's word",
             entries_ready_high, entries_ready_low, entries_valid_high, entries_from_skid);
    $display("%0d words compared against %0d expected from %0d frames", sink.received,
             sink.words_before(case_frames), case_frames);
    finish_run();
  end

endmodule

// Pauses with samples waiting in the sample FIFO, and samples presented in pauses
module fmd_pause_run_tb;

  import fmd_tb_pkg::*;

  // register map
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h008;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h009;
  localparam logic [11:0] ADDR_PILOT_PRESENT = 12'h010;
  localparam logic [11:0] ADDR_RDS_SYNC = 12'h012;
  localparam logic [11:0] ADDR_COEF = 12'h100;

  localparam logic [31:0] STATUS_RUNNING = 32'h1;
  localparam logic [31:0] STATUS_CLEARING = 32'h2;
  localparam logic [31:0] STATUS_FLAGS = 32'h7;

  // Pauses, each given by the samples fed before the front end stops, the clk_core cycles from
  // the last sample to the CONTROL write, the clk_core cycles from that write to the write that
  // sets RUN again, and the samples presented in the pause. A stop at 32m + k with k below 12
  // lands in the filter's run on frame m - 1 with k samples waiting. The others stop between
  // runs: 20 samples into a frame, with the 32nd sample of a frame, and one sample short of it.
  localparam int PAUSES = 12;
  localparam int PAUSE_SAMPLES[PAUSES] = '{32 * 4 + 4, 32 * 7 + 8, 32 * 10 + 9, 32 * 13 + 20, 32 * 16,
                                           32 * 19 + 6, 32 * 22 + 31, 32 * 25 + 10, 32 * 30 + 9,
                                           32 * 34 + 7, 32 * 38 + 11, 32 * 44 + 10};
  localparam int PAUSE_DELAY[PAUSES] = '{0, 10, 0, 20, 10, 20, 0, 0, 10, 20, 0, 10};
  localparam int PAUSE_CYCLES[PAUSES] = '{300, 1000, 3000, 500, 2000, 3000, 800, 1500, 400, 3000, 600, 3000};
  localparam int PAUSE_JUNK[PAUSES] = '{0, 0, 20, 6, 0, 30, 0, 12, 3, 25, 0, 8};

  // a pause must meet at least this many samples waiting
  localparam int WAITING_MIN = 10;

  // changes of RUN at which the clk_fe edge that divides kept and dropped samples is measured
  localparam int PROBES = 6;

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
  localparam real DEADLINE_NS = 1500000.0;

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
  string case_name = "workload";
  logic [63:0] samples[$];
  logic [63:0] setup_writes[$];
  logic [63:0] counts[$];
  int case_frames = 0;
  int taps = 0;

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
    if (case_frames * 32 <= PAUSE_SAMPLES[PAUSES - 1] + 32 * 8) begin
      fail($sformatf("case %s has %0d frames, too few for the pauses", case_name, case_frames));
      finish_run();
    end
    sink.load(words);
  endtask

  // TAPS from STATUS, with every coefficient of that count loaded by the case
  task automatic check_taps();
    logic [31:0] data;
    int coefficients;
    host.read(ADDR_STATUS, data);
    taps = int'(data[15:8]);
    coefficients = 0;
    foreach (setup_writes[i]) begin
      if (setup_writes[i][43:32] >= ADDR_COEF && setup_writes[i][43:32] < ADDR_COEF + 12'h100) begin
        coefficients++;
      end
    end
    if (coefficients != 32 * taps) begin
      fail($sformatf("case %s loads %0d coefficients, TAPS %0d needs %0d", case_name, coefficients, taps,
                     32 * taps));
      finish_run();
    end
  endtask

  // Front-end source, driven 1 ns after each clk_fe edge. Case samples and junk come one in every
  // four cycles, and a probe presents junk at every edge.
  bit fe_on = 1'b0;
  int fe_next = 0;
  int fe_end = 0;
  int fe_phase = 0;
  int junk_left = 0;
  bit junk_every_edge = 1'b0;
  int junk_presented = 0;
  logic [27:0] junk_word = 28'h5A5_A5A5;

  function automatic logic [27:0] next_junk();
    junk_word = {junk_word[26:0], junk_word[27] ^ junk_word[24]};
    return junk_word;
  endfunction

  always @(posedge clk_fe) begin
    logic [27:0] word;
    #1;
    fe_valid = 1'b0;
    if (junk_every_edge || (fe_on && fe_phase == 0 && junk_left > 0)) begin
      word = next_junk();
      fe_valid = 1'b1;
      fe_i = word[27:14];
      fe_q = word[13:0];
      junk_presented++;
      if (!junk_every_edge) begin
        junk_left--;
      end
    end else if (fe_on && fe_phase == 0 && fe_next < fe_end) begin
      fe_valid = 1'b1;
      fe_i = samples[fe_next][27:14];
      fe_q = samples[fe_next][13:0];
      fe_next++;
    end
    if (fe_on) begin
      fe_phase = (fe_phase + 1) % 4;
    end
  end

  task automatic feed_until(input int last);
    @(posedge clk_fe);
    #2;
    fe_end = last;
    fe_phase = 0;
    fe_on = 1'b1;
  endtask

  // waits until the last sample is presented, then stops the source
  task automatic wait_presented();
    while (fe_next < fe_end) begin
      @(posedge clk_fe);
    end
    #2;
    fe_on = 1'b0;
  endtask

  task automatic feed_junk(input int count);
    @(posedge clk_fe);
    #2;
    junk_left = count;
    fe_phase = 0;
    fe_on = 1'b1;
    while (junk_left > 0) begin
      @(posedge clk_fe);
    end
    #2;
    fe_on = 1'b0;
  endtask

  // Every sample the FIFO takes must be the next case sample while the sequence is checked. The
  // FIFO's write strobe is read inside the design, as in the unit bench.
  bit check_sequence = 1'b1;
  int taken = 0;
  int junk_taken = 0;

  always @(posedge clk_fe) begin
    if (dut.u_fifo.push) begin
      taken++;
      if (check_sequence) begin
        if (taken > fe_next || {fe_i, fe_q} !== samples[taken - 1][27:0]) begin
          junk_taken++;
          fail($sformatf("the FIFO took 0x%07h as sample %0d, which is 0x%07h", {fe_i, fe_q}, taken - 1,
                         samples[taken - 1][27:0]));
        end
      end
    end
  end

  // Samples held in the FIFO as the datapath stops and as it starts again, taken from the two
  // pointers inside the design. The edge at which running changes is kept for the probes.
  bit running_seen = 1'b0;
  int waiting_at_stop = -1;
  int waiting_at_start = -1;
  real change_ns = 0.0;
  real last_core_edge_ns = 0.0;

  function automatic int fifo_held();
    return int'(5'(dut.u_fifo.u_write.write_bin - dut.u_fifo.u_read.read_bin));
  endfunction

  always @(posedge clk_core) begin
    last_core_edge_ns = $realtime;
    #0.2;
    if (dut.running !== running_seen) begin
      running_seen = dut.running;
      change_ns = last_core_edge_ns;
      if (running_seen) begin
        waiting_at_start = fifo_held();
      end else begin
        waiting_at_stop = fifo_held();
      end
    end
  end

  // Probe record: for each clk_fe edge after the clk_core edge that follows the change, counted
  // from 1, whether the FIFO took the sample presented there.
  localparam int PROBE_EDGES = 16;
  bit probe_on = 1'b0;
  int probe_edge = 0;
  bit probe_valid[PROBE_EDGES + 1];
  bit probe_push[PROBE_EDGES + 1];

  always @(posedge clk_fe) begin
    if (probe_on && change_ns > 0.0 && $realtime > change_ns + core_period_ns && probe_edge < PROBE_EDGES) begin
      probe_edge++;
      probe_valid[probe_edge] = fe_valid;
      probe_push[probe_edge] = dut.u_fifo.push;
    end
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

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // One pause, with the front end quiet from the stop to the restart but for junk samples
  // presented once STATUS reads the datapath stopped.
  int most_waiting = 0;

  task automatic pause(input int index);
    int waiting;
    int taken_before;
    real cleared_ns;

    feed_until(PAUSE_SAMPLES[index]);
    wait_presented();
    wait_core_cycles(PAUSE_DELAY[index]);
    cleared_ns = $realtime;
    fork
      host.write(ADDR_CONTROL, 32'h0);
      wait_core_cycles(PAUSE_CYCLES[index]);
    join_any
    host.check(ADDR_STATUS, STATUS_FLAGS, '0, $sformatf("pause %0d: STATUS with RUN cleared", index));
    waiting = waiting_at_stop;
    most_waiting = waiting > most_waiting ? waiting : most_waiting;
    taken_before = taken;
    if (PAUSE_JUNK[index] > 0) begin
      feed_junk(PAUSE_JUNK[index]);
    end
    wait fork;
    if ($realtime - cleared_ns < real'(PAUSE_CYCLES[index] - 1) * core_period_ns) begin
      fail($sformatf("pause %0d: RUN set again after %0.1f ns", index, $realtime - cleared_ns));
    end
    host.write(ADDR_CONTROL, 32'h1);
    wait_status(STATUS_RUNNING, $sformatf("pause %0d: RUN set again", index));
    $display("pause %0d after %0d samples: %0d waiting as RUN fell, %0d as it rose, %0d junk samples presented and %0d taken",
             index, PAUSE_SAMPLES[index], waiting, waiting_at_start, PAUSE_JUNK[index], taken - taken_before);
    if (waiting_at_start != waiting) begin
      fail($sformatf("pause %0d: %0d samples waited in the FIFO as RUN fell, %0d as it rose", index, waiting,
                     waiting_at_start));
    end
  endtask

  // One change of RUN with junk at every clk_fe edge around it. The samples at edges 1 and 2
  // must follow the old state and those from edge 3 on the new one.
  int probe_failures = 0;

  task automatic probe(input logic run, input int index);
    int first_new;
    probe_on = 1'b0;
    probe_edge = 0;
    change_ns = 0.0;
    @(posedge clk_fe);
    #2;
    junk_every_edge = 1'b1;
    probe_on = 1'b1;
    host.write(ADDR_CONTROL, {31'd0, run});
    wait (probe_edge == PROBE_EDGES);
    #2;
    junk_every_edge = 1'b0;
    probe_on = 1'b0;
    first_new = 0;
    for (int edge_index = PROBE_EDGES; edge_index >= 1; edge_index--) begin
      if (!probe_valid[edge_index]) begin
        fail($sformatf("probe %0d: no sample at clk_fe edge %0d", index, edge_index));
      end
      if (probe_push[edge_index] != run) begin
        break;
      end
      first_new = edge_index;
    end
    $display("probe %0d, RUN %0d: samples follow the new state from clk_fe edge %0d after the clk_core edge that follows the change",
             index, run, first_new);
    if (first_new != 3) begin
      probe_failures++;
      fail($sformatf("probe %0d, RUN %0d: samples follow the new state from clk_fe edge %0d, 3 expected",
                     index, run, first_new));
    end
  endtask

  // the run
  initial begin
    logic [31:0] data;
    real seen_ns;

    if ($timeunit != -9 || $timeprecision > -12) begin
      fail("the bench needs a time unit of 1 ns and a precision of 1 ps or finer");
      finish_run();
    end
    void'($value$plusargs("case=%s", case_name));
    load_case();
    power_on();
    check_taps();
    foreach (setup_writes[i]) begin
      host.write(setup_writes[i][43:32], setup_writes[i][31:0]);
    end

    // Start at the end of a clear sequence, after a memory test pulse with no access. RUN is
    // written during the clear, STATUS is read until it shows running, and sample 0 follows at once.
    @(posedge clk_core);
    #2;
    bist_en = 1'b1;
    @(posedge clk_core);
    #2;
    bist_en = 1'b0;
    wait_status(STATUS_CLEARING, "clear sequence after memory test");
    host.write(ADDR_CONTROL, 32'h1);
    wait_status(STATUS_RUNNING, "RUN written during the clear sequence");
    seen_ns = $realtime;
    $display("start: STATUS read running %0.1f ns after the clk_core edge at which running rose",
             seen_ns - change_ns);
    sink.restart(1'b0);
    sink.quiet = 1'b0;
    sink.flush_allowed = 1'b0;

    for (int index = 0; index < PAUSES; index++) begin
      pause(index);
    end
    feed_until(samples.size());
    wait_presented();
    for (int cycles = 0; cycles < 40000 && sink.next_word < sink.words_before(case_frames); cycles++) begin
      @(posedge clk_core);
    end
    #8000;
    if (sink.next_word != sink.words_before(case_frames)) begin
      fail($sformatf("%0d words out of the %0d expected from %0d frames", sink.next_word,
                     sink.words_before(case_frames), case_frames));
    end
    if (taken != samples.size() || junk_taken != 0) begin
      fail($sformatf("the FIFO took %0d samples, %0d of them junk, for the case's %0d", taken, junk_taken,
                     samples.size()));
    end
    if (most_waiting < WAITING_MIN) begin
      fail($sformatf("at most %0d samples waited in the FIFO as RUN fell, %0d needed", most_waiting, WAITING_MIN));
    end
    host.check(ADDR_FRAME_COUNT, '1, case_frames, "FRAME_COUNT at the end");
    host.check(ADDR_DROP_COUNT, '1, 32'h0, "DROP_COUNT at the end");
    host.check(ADDR_PILOT_PRESENT, '1, counts[5][31:0], "PILOT_PRESENT0 at the end");
    host.check(ADDR_PILOT_PRESENT + 12'd1, '1, counts[6][31:0], "PILOT_PRESENT1 at the end");
    host.check(ADDR_RDS_SYNC, '1, counts[7][31:0], "RDS_SYNC0 at the end");
    host.check(ADDR_RDS_SYNC + 12'd1, '1, counts[8][31:0], "RDS_SYNC1 at the end");
    $display("%0d words compared against %0d expected from %0d frames, %0d samples taken, most waiting %0d, %0d junk samples presented in pauses",
             sink.received, sink.words_before(case_frames), case_frames, taken, most_waiting, junk_presented);

    // The probes feed junk into the datapath, so words are no longer compared. Each pair starts
    // with the filter idle and no more than a frame's worth of junk in it, so the FIFO never fills.
    sink.compare = 1'b0;
    check_sequence = 1'b0;
    for (int index = 0; index < PROBES; index++) begin
      probe(1'b0, 2 * index);
      #(500.0 + 97.3 * index);
      probe(1'b1, 2 * index + 1);
      feed_junk((32 - taken % 32) % 32);
      #3000;
    end
    finish_run();
  end

endmodule

// Coefficient reads and writes in pauses, inside and between polyphase filter bursts
module fmd_pause_coef_tb;

  import fmd_tb_pkg::*;

  // register map
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h008;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h009;
  localparam logic [11:0] ADDR_BURST_COUNT = 12'h00A;
  localparam logic [11:0] ADDR_PILOT_PRESENT = 12'h010;
  localparam logic [11:0] ADDR_RDS_SYNC = 12'h012;
  localparam logic [11:0] ADDR_COEF = 12'h100;

  localparam logic [31:0] STATUS_RUNNING = 32'h1;
  localparam logic [31:0] STATUS_FLAGS = 32'h7;

  // Pause points, as samples fed before RUN is cleared and a delay after the last of them. The
  // first three land in the coefficient reads of the filter burst that the frame's 32nd sample
  // starts, early, in the middle and near the end. The fourth lands after that burst, with the
  // commutator empty, and the fifth 20 samples into a frame, with the filter idle.
  localparam int PAUSES = 5;
  localparam int PAUSE_SAMPLES[PAUSES] = '{32 * 6, 32 * 14, 32 * 22, 32 * 30, 32 * 38 + 20};
  localparam int PAUSE_DELAY_NS[PAUSES] = '{0, 350, 700, 1500, 0};
  localparam bit PAUSE_IN_BURST[PAUSES] = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b0};

  // accesses in each pause, per coefficient bank
  localparam int READS_PER_BANK = 4;
  localparam int WRITES_PER_BANK = 2;

  // acknowledge bounds in clk_reg edges after the capture edge
  localparam int ACK_EDGES = 3;
  localparam int ACK_LATE_EDGES = 1;
  localparam real FRAME_NS = 2500.0;
  localparam real REG_PERIOD_NS = 40.0;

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
    .bist_en(1'b0),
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
  string case_name = "workload_64";
  logic [63:0] samples[$];
  logic [63:0] setup_writes[$];
  logic [63:0] counts[$];
  int case_frames = 0;
  int taps = 0;
  logic [15:0] coef_value[256];
  bit coef_known[256];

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
      fail($sformatf("case %s has %0d frames, too few for the pause points", case_name, case_frames));
      finish_run();
    end
    sink.load(words);

    foreach (coef_known[n]) begin
      coef_known[n] = 1'b0;
    end
    foreach (setup_writes[i]) begin
      if (setup_writes[i][43:32] >= ADDR_COEF && setup_writes[i][43:32] < ADDR_COEF + 12'h100) begin
        coef_value[int'(setup_writes[i][39:32])] = setup_writes[i][15:0];
        coef_known[int'(setup_writes[i][39:32])] = 1'b1;
      end
    end
  endtask

  // TAPS from STATUS, with every coefficient of that count loaded by the case
  task automatic check_taps();
    logic [31:0] data;
    host.read(ADDR_STATUS, data);
    taps = int'(data[15:8]);
    if (taps != 4 && taps != 6 && taps != 8) begin
      fail($sformatf("STATUS gives TAPS %0d", taps));
      finish_run();
    end
    for (int n = 0; n < 32 * taps; n++) begin
      if (!coef_known[n]) begin
        fail($sformatf("case %s does not load COEF %0d", case_name, n));
        finish_run();
      end
    end
  endtask

  // front-end source, one sample in every four clk_fe cycles, driven 1 ns after the edge
  bit fe_on = 1'b0;
  int fe_next = 0;
  int fe_end = 0;
  int fe_phase = 0;

  always @(posedge clk_fe) begin
    #1;
    fe_valid = 1'b0;
    if (fe_on) begin
      if (fe_phase == 0 && fe_next < fe_end) begin
        fe_valid = 1'b1;
        fe_i = samples[fe_next][27:14];
        fe_q = samples[fe_next][13:0];
        fe_next++;
      end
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

  task automatic wait_fed();
    while (fe_next < fe_end) begin
      @(posedge clk_fe);
    end
    repeat (2) @(posedge clk_fe);
    #2;
    fe_on = 1'b0;
  endtask

  // Acknowledge timing of every access, seen 0.5 ns after each clk_reg edge, before the host
  // drives. The capture edge is the first edge with reg_req high and reg_ack low.
  localparam int PORT_IDLE = 0;
  localparam int PORT_CAPTURED = 1;
  localparam int PORT_ACKED = 2;

  int port_state = PORT_IDLE;
  int port_edge = 0;
  int capture_edge = 0;
  bit capture_coef = 1'b0;
  logic [11:0] capture_addr;
  logic ack_sampled = 1'b0;
  bit in_pause = 1'b0;
  int register_edges_min = 1000000;
  int register_edges_max = 0;
  int coef_edges_max = 0;
  int pause_coef_edges_min = 1000000;
  int pause_coef_edges_max = 0;
  int coef_edge_bound;

  initial begin
    coef_edge_bound = ACK_EDGES + ACK_LATE_EDGES + int'($ceil(FRAME_NS / REG_PERIOD_NS));
  end

  always @(posedge clk_reg) begin
    int edges;
    #0.5;
    port_edge++;
    if (!rst_reg_n || !rst_core_n) begin
      port_state = PORT_IDLE;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (reg_req && !ack_sampled) begin
            capture_edge = port_edge;
            capture_addr = reg_addr;
            capture_coef = reg_addr >= ADDR_COEF && reg_addr < ADDR_COEF + 12'(32 * taps);
            port_state = PORT_CAPTURED;
          end
        end
        PORT_CAPTURED: begin
          if (reg_ack) begin
            edges = port_edge - capture_edge;
            if (capture_coef) begin
              coef_edges_max = edges > coef_edges_max ? edges : coef_edges_max;
              if (in_pause) begin
                pause_coef_edges_min = edges < pause_coef_edges_min ? edges : pause_coef_edges_min;
                pause_coef_edges_max = edges > pause_coef_edges_max ? edges : pause_coef_edges_max;
              end
              if (edges < ACK_EDGES || edges > coef_edge_bound) begin
                fail($sformatf("coefficient access 0x%03h acknowledged %0d clk_reg edges after capture, %0d to %0d allowed",
                               capture_addr, edges, ACK_EDGES, coef_edge_bound));
              end
            end else begin
              register_edges_min = edges < register_edges_min ? edges : register_edges_min;
              register_edges_max = edges > register_edges_max ? edges : register_edges_max;
              if (edges < ACK_EDGES || edges > ACK_EDGES + ACK_LATE_EDGES) begin
                fail($sformatf("register access 0x%03h acknowledged %0d clk_reg edges after capture, %0d to %0d allowed",
                               capture_addr, edges, ACK_EDGES, ACK_EDGES + ACK_LATE_EDGES));
              end
            end
            port_state = PORT_ACKED;
          end
        end
        default: begin
          if (!reg_req) begin
            port_state = PORT_IDLE;
          end
        end
      endcase
    end
    ack_sampled = reg_ack;
  end

  // Unit clock edges against core cycles with a coefficient access open, counted inside each
  // pause. These and the landing probe read the design's hierarchy.
  int chan_edges = 0;
  int demod_edges = 0;
  int access_cycles = 0;

  always @(posedge dut.gclk_chan) begin
    if (in_pause) begin
      chan_edges++;
    end
  end

  always @(posedge dut.gclk_demod) begin
    if (in_pause) begin
      demod_edges++;
    end
  end

  // a cycle in which the access waits because the filter reads its bank
  int bank_waits = 0;

  always @(negedge clk_core) begin
    if (in_pause && dut.coef_req) begin
      access_cycles++;
      if (!dut.u_poly.host_busy && !dut.u_poly.host_issue) begin
        bank_waits++;
      end
    end
  end

  // where the datapath stopped, taken in the first cycle with the unit clocks closed
  bit running_before = 1'b0;
  bit landed = 1'b0;
  bit landed_run;
  int landed_step;
  bit landed_coef_reads;
  bit landed_burst;

  always @(negedge clk_core) begin
    if (running_before && !dut.running) begin
      landed = 1'b1;
      landed_run = dut.u_poly.run;
      landed_step = int'(dut.u_poly.step);
      landed_coef_reads = dut.u_poly.coef_read_active;
      landed_burst = dut.burst_active;
    end
    running_before = dut.running;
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

  task automatic set_run();
    host.write(ADDR_CONTROL, 32'h1);
    wait_status(STATUS_RUNNING, "RUN set");
  endtask

  // COEF n of a bank, spread over the bank's blocks and rows and moved from pause to pause
  function automatic int pick_coef(input int pause, input int bank, input int k);
    int blocks[$];
    for (int block = bank; block < taps; block += 3) begin
      blocks.push_back(block);
    end
    return 32 * blocks[k % blocks.size()] + (11 * pause + 7 * k + 5 * bank) % 32;
  endfunction

  function automatic string filter_state(input bit run, input int step);
    if (run) begin
      return $sformatf("filter step %0d", step);
    end
    return "filter idle";
  endfunction

  task automatic check_pause_status(input int pause, input string when);
    host.check(ADDR_STATUS, STATUS_FLAGS, '0, $sformatf("pause %0d: STATUS %s", pause, when));
  endtask

  // One pause. RUN is cleared with the front end quiet and the FIFO empty, so no sample is lost.
  task automatic pause_with_access(input int pause);
    logic [31:0] frames_before;
    logic [31:0] frames_after;
    int words_before;
    int step_before;
    bit run_before;
    int accesses;
    int n;

    feed_until(PAUSE_SAMPLES[pause]);
    wait_fed();
    #(real'(PAUSE_DELAY_NS[pause]));
    landed = 1'b0;
    host.write(ADDR_CONTROL, 32'h0);
    in_pause = 1'b1;
    chan_edges = 0;
    demod_edges = 0;
    access_cycles = 0;
    bank_waits = 0;

    // where it stopped
    if (!landed) begin
      fail($sformatf("pause %0d: the datapath did not stop as RUN was cleared", pause));
    end else if (PAUSE_IN_BURST[pause] && !(landed_run && landed_coef_reads)) begin
      fail($sformatf("pause %0d: stopped at %s, outside the coefficient reads of a burst", pause,
                     filter_state(landed_run, landed_step)));
    end else if (!PAUSE_IN_BURST[pause] && landed_run) begin
      fail($sformatf("pause %0d: stopped at %s, inside a burst", pause, filter_state(landed_run, landed_step)));
    end
    step_before = landed_step;
    run_before = landed_run;
    check_pause_status(pause, "with RUN cleared");
    host.read(ADDR_FRAME_COUNT, frames_before);
    words_before = sink.received;

    // Reads of every bank, each followed by a STATUS read, and writes of the value held. The
    // writes set the reserved upper half, which the block must ignore.
    accesses = 0;
    for (int bank = 0; bank < 3; bank++) begin
      for (int k = 0; k < READS_PER_BANK; k++) begin
        n = pick_coef(pause, bank, k);
        host.check(ADDR_COEF + 12'(n), '1, {16'd0, coef_value[n]},
                   $sformatf("pause %0d: COEF %0d (bank %0d)", pause, n, bank));
        check_pause_status(pause, $sformatf("after reading COEF %0d", n));
        accesses++;
        if (k < WRITES_PER_BANK) begin
          host.write(ADDR_COEF + 12'(n), {16'hA5A5, coef_value[n]});
          check_pause_status(pause, $sformatf("after writing COEF %0d", n));
          accesses++;
        end
      end
    end

    // The unit clocks run exactly in the cycles of the accesses, and stay closed after them.
    #3000;
    if (chan_edges != access_cycles || demod_edges != access_cycles || access_cycles < accesses) begin
      fail($sformatf("pause %0d: %0d channelizer and %0d demodulator clock edges for %0d cycles of %0d coefficient accesses",
                     pause, chan_edges, demod_edges, access_cycles, accesses));
    end
    host.read(ADDR_FRAME_COUNT, frames_after);
    $display("pause %0d after %0d samples: stopped at %s%s, %0d coefficient accesses opened the unit clocks for %0d cycles (%0d waiting for a bank), then at %s, FRAME_COUNT %0d to %0d, %0d words out in the pause",
             pause, PAUSE_SAMPLES[pause], filter_state(run_before, step_before),
             landed_burst ? " in a discriminator burst" : "", accesses, access_cycles, bank_waits,
             filter_state(dut.u_poly.run, int'(dut.u_poly.step)), frames_before, frames_after,
             sink.received - words_before);

    check_pause_status(pause, "before RUN is set");
    in_pause = 1'b0;
    set_run();
  endtask

  // the run
  initial begin
    int misses;
    logic [31:0] data;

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

    // the case from sample 0, with its pauses
    set_run();
    sink.restart(1'b0);
    sink.quiet = 1'b0;
    sink.flush_allowed = 1'b0;
    for (int pause = 0; pause < PAUSES; pause++) begin
      pause_with_access(pause);
    end
    feed_until(samples.size());
    wait_fed();
    for (int cycles = 0; cycles < 40000 && sink.next_word < sink.words_before(case_frames); cycles++) begin
      @(posedge clk_core);
    end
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
    $display("%0d words compared against %0d expected from %0d frames", sink.received,
             sink.words_before(case_frames), case_frames);

    // every coefficient once more, so that a write-back to a wrong word shows
    host.write(ADDR_CONTROL, 32'h0);
    misses = 0;
    for (int n = 0; n < 32 * taps; n++) begin
      host.read(ADDR_COEF + 12'(n), data);
      if (data !== {16'd0, coef_value[n]}) begin
        misses++;
        if (misses <= 4) begin
          fail($sformatf("COEF %0d reads 0x%08h at the end, loaded 0x%04h", n, data, coef_value[n]));
        end
      end
    end
    $display("acknowledge after capture: register accesses %0d to %0d clk_reg edges, coefficient accesses at most %0d (%0d to %0d in the pauses, bound %0d)",
             register_edges_min, register_edges_max, coef_edges_max, pause_coef_edges_min, pause_coef_edges_max,
             coef_edge_bound);
    finish_run();
  end

endmodule

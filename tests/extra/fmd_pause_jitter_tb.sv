// Pauses while the front end presents samples with jitter and never stops, and runs without
// pauses at the front-end rate bound
//
// +pauses=N sets the number of pauses (10, or 0 for a run at the rate bound) and +frames=N the
// frames taken after the last pause (9). +source picks the front end's spacing: window (one sample
// in every window of four clk_fe cycles, in a random cycle of it), fourth (one in exactly every
// fourth cycle) or even (+rate_ksps=R samples a second spread evenly over the clk_fe cycles, one
// where an accumulator of R per cycle passes 51,200).
module fmd_pause_jitter_tb #(
  parameter int TAPS = 4
);

  import fmd_tb_pkg::*;

  // register map
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h008;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h009;
  localparam logic [11:0] ADDR_BURST_COUNT = 12'h00A;
  localparam logic [11:0] ADDR_COEF = 12'h100;

  localparam logic [31:0] STATUS_RUNNING = 32'h1;
  localparam logic [31:0] STATUS_FLAGS = 32'h7;

  // pauses, each after FRAMES_MIN to FRAMES_MAX frames of samples taken and with a wait of up to
  // WAIT_MAX clk_core cycles, then tail_frames frames (at least nine, so that every group runs
  // after the last pause)
  int pauses = 10;
  localparam int FRAMES_MIN = 3;
  localparam int FRAMES_MAX = 5;
  localparam int WAIT_MAX = 3000;
  int tail_frames = 9;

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

  fmd #(.TAPS(TAPS)) dut (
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
  localparam real DEADLINE_NS = 1200000.0;

  initial begin
    forever begin
      #10000;
      if ($realtime > DEADLINE_NS) begin
        fail("watchdog: the run took too long in simulated time");
        finish_run();
      end
    end
  end

  // Random numbers, one xorshift stream for the front end and one for the host, both from +seed
  int unsigned seed = 1;
  int unsigned fe_random;
  int unsigned host_random;

  function automatic int below(ref int unsigned state, input int unsigned bound);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return int'(state % bound);
  endfunction

  // case files: the workload's samples and the register writes for TAPS, which hold the
  // coefficients and the workload's station table and leave the gains at their reset values
  string samples_file = "tests/cases/workload_256.fe.hex";
  string regs_file = "";
  string dump = "";
  logic [63:0] samples[$];
  logic [63:0] setup_writes[$];

  task automatic load_case();
    int coefficients;
    if (read_hex(samples_file, 7, samples) <= 0) begin
      fail($sformatf("no samples in %s", samples_file));
      finish_run();
    end
    if (read_hex(regs_file, 11, setup_writes) <= 0) begin
      fail($sformatf("no register writes in %s", regs_file));
      finish_run();
    end
    coefficients = 0;
    foreach (setup_writes[i]) begin
      if (setup_writes[i][43:32] >= ADDR_COEF) begin
        coefficients++;
      end
    end
    if (coefficients != 32 * TAPS) begin
      fail($sformatf("%s loads %0d coefficients, TAPS %0d needs %0d", regs_file, coefficients, TAPS, 32 * TAPS));
      finish_run();
    end
  endtask

  // Front-end source, driven 1 ns after each clk_fe edge, as +source sets: in a window of four
  // cycles, the cycle drawn at its start (window) or the first (fourth); or where the
  // accumulator passes 51,200 (even), the stop then at such a cycle
  localparam int FE_CLOCK_KHZ = 51200;
  string source = "window";
  int rate_ksps = 12800;
  int fe_accumulator = 0;
  bit fe_on = 1'b0;
  bit fe_stop = 1'b0;
  int fe_next = 0;
  int fe_cycle = 0;
  int fe_slot = 0;
  int presented = -1;
  bit fe_due;

  always @(posedge clk_fe) begin
    #1;
    fe_valid = 1'b0;
    presented = -1;
    fe_due = 1'b0;
    if (source == "even") begin
      if (fe_on) begin
        fe_accumulator += rate_ksps;
        fe_due = fe_accumulator >= FE_CLOCK_KHZ;
        if (fe_due && fe_stop) begin
          fe_on = 1'b0;
          fe_due = 1'b0;
        end else if (fe_due) begin
          fe_accumulator -= FE_CLOCK_KHZ;
        end
      end
    end else begin
      if (fe_on && fe_cycle == 0 && fe_stop) begin
        fe_on = 1'b0;
      end
      if (fe_on) begin
        if (fe_cycle == 0) begin
          fe_slot = source == "fourth" ? 0 : below(fe_random, 4);
        end
        fe_due = fe_cycle == fe_slot;
        fe_cycle = (fe_cycle + 1) % 4;
      end
    end
    if (fe_on) begin
      if (fe_due) begin
        if (fe_next >= samples.size()) begin
          fail($sformatf("the run needs more than the %0d samples of %s", samples.size(), samples_file));
          finish_run();
        end
        fe_valid = 1'b1;
        fe_i = samples[fe_next][27:14];
        fe_q = samples[fe_next][13:0];
        presented = fe_next;
        fe_next++;
      end
    end
  end

  // Samples taken, found at the FIFO's write strobe inside the design, as in the unit bench, and
  // written to the dump as they come, so that a run stopped by an assertion keeps them.
  int taken[$];
  int popped = 0;
  int taken_fd = 0;

  always @(posedge clk_fe) begin
    if (dut.u_fifo.push) begin
      if (presented < 0) begin
        fail("the FIFO took a sample where none was presented");
      end else begin
        taken.push_back(presented);
        $fdisplay(taken_fd, "%07h", samples[presented][27:0]);
        $fflush(taken_fd);
      end
    end
  end

  // every sample that the filter pops must be the next one taken, which confirms the strobe
  always @(posedge clk_core) begin
    if (dut.u_fifo.rd_pop && dut.u_fifo.rd_valid) begin
      if (popped >= taken.size()) begin
        fail($sformatf("the filter popped sample %0d, but the FIFO took %0d", popped, taken.size()));
      end else if (dut.u_fifo.rd_data !== samples[taken[popped]][27:0]) begin
        fail($sformatf("the filter popped 0x%07h as sample %0d taken, which is 0x%07h", dut.u_fifo.rd_data,
                       popped, samples[taken[popped]][27:0]));
      end
      popped++;
    end
  end

  // output words, written to the dump as they are transferred
  int words = 0;
  int words_fd = 0;
  longint last_word_cycle = 0;
  longint core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    if (out_valid && out_ready) begin
      $fdisplay(words_fd, "%010h", out_data);
      $fflush(words_fd);
      words++;
      last_word_cycle = core_cycle;
    end
  end

  // blocks that end while the discriminator still runs the last group, and the most cycles left
  // in that group at such a block_done
  int early_blocks = 0;
  int early_cycles = 0;
  int most_early_cycles = 0;

  always @(posedge dut.gclk_chan) begin
    if (dut.block_done && dut.u_disc.busy) begin
      early_blocks++;
      early_cycles = 1;
    end else if (early_cycles > 0 && dut.u_disc.busy) begin
      early_cycles++;
    end else begin
      early_cycles = 0;
    end
    most_early_cycles = early_cycles > most_early_cycles ? early_cycles : most_early_cycles;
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

  task automatic wait_taken(input int count);
    while (taken.size() < count) begin
      @(posedge clk_fe);
    end
  endtask

  // One pause as the fault report gives it
  int dropped = 0;

  task automatic pause(input int index);
    int frames;
    int extra;
    int cycles;
    int presented_before;
    int taken_before;
    logic [31:0] frame_count;
    logic [31:0] burst_count;
    logic [31:0] status;

    frames = FRAMES_MIN + below(host_random, FRAMES_MAX - FRAMES_MIN + 1);
    extra = below(host_random, 32);
    wait_taken(taken.size() + 32 * frames + extra);
    presented_before = fe_next;
    taken_before = taken.size();

    host.write(ADDR_CONTROL, 32'h0);
    host.read(ADDR_FRAME_COUNT, frame_count);
    host.read(ADDR_BURST_COUNT, burst_count);
    host.read(ADDR_STATUS, status);
    if ((status & STATUS_FLAGS) != '0 || int'(status[15:8]) != TAPS) begin
      fail($sformatf("pause %0d: STATUS reads 0x%08h with RUN cleared", index, status));
    end
    cycles = below(host_random, WAIT_MAX + 1);
    repeat (cycles) @(posedge clk_core);
    host.write(ADDR_CONTROL, 32'h1);
    wait_status(STATUS_RUNNING, $sformatf("pause %0d: RUN set again", index));

    dropped += (fe_next - presented_before) - (taken.size() - taken_before);
    $display("pause %0d after %0d frames and %0d samples: %0d samples taken, FRAME_COUNT %0d, BURST_COUNT %0d, %0d cycles of wait, %0d samples presented and %0d taken in the pause",
             index, frames, extra, taken_before, frame_count, burst_count, cycles, fe_next - presented_before,
             taken.size() - taken_before);
  endtask

  // the run
  initial begin
    logic [31:0] data;
    int frames;

    if ($timeunit != -9 || $timeprecision > -12) begin
      fail("the bench needs a time unit of 1 ns and a precision of 1 ps or finer");
      finish_run();
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("samples=%s", samples_file));
    void'($value$plusargs("pauses=%d", pauses));
    void'($value$plusargs("frames=%d", tail_frames));
    void'($value$plusargs("source=%s", source));
    void'($value$plusargs("rate_ksps=%d", rate_ksps));
    if (!(source inside {"window", "fourth", "even"}) || rate_ksps <= 0 || rate_ksps > FE_CLOCK_KHZ / 3 || pauses < 0
        || tail_frames < 1) begin
      fail($sformatf("bad +source=%s, +rate_ksps=%0d, +pauses=%0d or +frames=%0d", source, rate_ksps, pauses,
                     tail_frames));
      finish_run();
    end
    if (!$value$plusargs("regs=%s", regs_file) || !$value$plusargs("dump=%s", dump)) begin
      fail("the bench needs +regs=FILE and +dump=PREFIX");
      finish_run();
    end
    fe_random = seed * 32'h9E37_79B9 ^ 32'h1B87_3593;
    host_random = seed * 32'h85EB_CA6B ^ 32'hC2B2_AE35;
    taken_fd = $fopen({dump, ".taken.hex"}, "w");
    words_fd = $fopen({dump, ".words.hex"}, "w");
    if (taken_fd == 0 || words_fd == 0) begin
      fail($sformatf("cannot write %s.taken.hex and %s.words.hex", dump, dump));
      finish_run();
    end
    $fdisplay(taken_fd, "// samples taken by the FIFO, TAPS %0d, seed %0d", TAPS, seed);
    $fdisplay(words_fd, "// output words, TAPS %0d, seed %0d", TAPS, seed);
    load_case();

    power_on();
    host.read(ADDR_STATUS, data);
    if (int'(data[15:8]) != TAPS) begin
      fail($sformatf("STATUS gives TAPS %0d, the bench is built for %0d", data[15:8], TAPS));
      finish_run();
    end
    foreach (setup_writes[i]) begin
      host.write(setup_writes[i][43:32], setup_writes[i][31:0]);
    end

    // the first sample follows the read that shows running, and the source never stops after it
    host.write(ADDR_CONTROL, 32'h1);
    wait_status(STATUS_RUNNING, "RUN set");
    sink.quiet = 1'b0;
    sink.compare = 1'b0;
    @(posedge clk_fe);
    #2;
    fe_on = 1'b1;

    for (int index = 0; index < pauses; index++) begin
      pause(index);
    end
    wait_taken(taken.size() + 32 * tail_frames);

    // Stop at the end of a window and let the last frame's words leave
    fe_stop = 1'b1;
    wait (!fe_on);
    frames = taken.size() / 32;
    for (int tries = 0; tries < 100; tries++) begin
      host.read(ADDR_FRAME_COUNT, data);
      if (int'(data) >= frames) begin
        break;
      end
    end
    while (core_cycle - last_word_cycle < 3000) begin
      @(posedge clk_core);
    end

    host.check(ADDR_FRAME_COUNT, '1, frames, "FRAME_COUNT at the end");
    host.check(ADDR_DROP_COUNT, '1, 32'h0, "DROP_COUNT at the end");
    if (popped != taken.size()) begin
      fail($sformatf("the filter popped %0d samples of the %0d taken", popped, taken.size()));
    end
    if (words != sink.received) begin
      fail($sformatf("%0d words written to the dump, %0d received", words, sink.received));
    end
    if (pauses > 0 && dropped == 0) begin
      fail("no sample was dropped in the pauses");
    end
    if (pauses == 0 && fe_next != taken.size()) begin
      fail($sformatf("%0d samples presented and %0d taken in a run without pauses", fe_next, taken.size()));
    end
    $display("source %s at %0d kS/s, clk_core %0.3f ns", source, source == "even" ? rate_ksps : 12800, core_period_ns);
    $display("%0d words from %0d frames, %0d samples presented, %0d taken, %0d dropped in %0d pauses, %0d blocks ended while the last group ran, at most %0d cycles before its end",
             words, frames, fe_next, taken.size(), dropped, pauses, early_blocks, most_early_cycles);
    $fclose(taken_fd);
    $fclose(words_fd);
    finish_run();
  end

endmodule

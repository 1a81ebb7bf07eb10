// Lockstep comparison of fmd against the renamed RTL of an earlier release
module fmd_lockstep_tb;

  import fmd_tb_pkg::*;

  // register map
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h009;
  localparam logic [11:0] ADDR_BURST_COUNT = 12'h00A;
  localparam logic [11:0] ADDR_BURST_CYCLES = 12'h00B;
  localparam logic [11:0] ADDR_STATION = 12'h040;
  localparam logic [11:0] ADDR_COEF = 12'h100;
  localparam int COEFFICIENTS = 128;

  localparam logic [11:0] READABLE[20] = '{12'h000, 12'h001, 12'h002, 12'h003, 12'h004, 12'h005, 12'h006,
                                           12'h008, 12'h009, 12'h00A, 12'h00B, 12'h00C, 12'h010, 12'h011,
                                           12'h012, 12'h013, 12'h007, 12'h00F, 12'h0FF, 12'hFFF};
  localparam logic [11:0] SETTINGS[4] = '{12'h003, 12'h004, 12'h005, 12'h006};
  localparam logic [11:0] READ_ONLY[8] = '{12'h000, 12'h002, 12'h008, 12'h00B, 12'h010, 12'h013, 12'h180,
                                           12'h7FF};

  localparam int ACK_TIMEOUT = 5000;

  // clocks, with the phases of the top-level testbench
  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    #1.3;
    forever #3.65 clk_core = ~clk_core;
  end

  initial begin
    #4.1;
    forever #9.765625 clk_fe = ~clk_fe;
  end

  initial begin
    #11.7;
    forever #20.0 clk_reg = ~clk_reg;
  end

  // inputs, shared by both copies
  logic        rst_core_n = 1'b0;
  logic        rst_fe_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        fe_valid = 1'b0;
  logic [13:0] fe_i = '0;
  logic [13:0] fe_q = '0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        out_ready = 1'b1;
  logic        bist_en = 1'b0;
  logic [3:0]  bist_sel = 4'd15;
  logic        bist_port = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic        bist_we = 1'b0;
  logic        bist_re = 1'b0;
  logic [63:0] bist_wdata = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;

  // outputs of the design under test and of the reference
  logic        dut_reg_ack;
  logic [31:0] dut_reg_rdata;
  logic        dut_out_valid;
  logic [39:0] dut_out_data;
  logic [63:0] dut_bist_rdata;
  logic [7:0]  dut_scan_out;
  logic        ref_reg_ack;
  logic [31:0] ref_reg_rdata;
  logic        ref_out_valid;
  logic [39:0] ref_out_data;
  logic [63:0] ref_bist_rdata;
  logic [7:0]  ref_scan_out;

  fmd dut (
    .clk_core(clk_core), .clk_fe(clk_fe), .clk_reg(clk_reg),
    .rst_core_n(rst_core_n), .rst_fe_n(rst_fe_n), .rst_reg_n(rst_reg_n),
    .fe_valid(fe_valid), .fe_i(fe_i), .fe_q(fe_q),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(dut_reg_ack), .reg_rdata(dut_reg_rdata),
    .out_valid(dut_out_valid), .out_ready(out_ready), .out_data(dut_out_data),
    .bist_en(bist_en), .bist_sel(bist_sel), .bist_port(bist_port), .bist_addr(bist_addr),
    .bist_we(bist_we), .bist_re(bist_re), .bist_wdata(bist_wdata), .bist_rdata(dut_bist_rdata),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(dut_scan_out)
  );

  ref_fmd reference (
    .clk_core(clk_core), .clk_fe(clk_fe), .clk_reg(clk_reg),
    .rst_core_n(rst_core_n), .rst_fe_n(rst_fe_n), .rst_reg_n(rst_reg_n),
    .fe_valid(fe_valid), .fe_i(fe_i), .fe_q(fe_q),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(ref_reg_ack), .reg_rdata(ref_reg_rdata),
    .out_valid(ref_out_valid), .out_ready(out_ready), .out_data(ref_out_data),
    .bist_en(bist_en), .bist_sel(bist_sel), .bist_port(bist_port), .bist_addr(bist_addr),
    .bist_we(bist_we), .bist_re(bist_re), .bist_wdata(bist_wdata), .bist_rdata(ref_bist_rdata),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(ref_scan_out)
  );

  // random numbers, from a xorshift generator seeded by +seed
  int seed = 1;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int below(input int limit);
    return int'(draw() % unsigned'(limit));
  endfunction

  function automatic int between(input int low, input int high);
    return low + below(high - low + 1);
  endfunction

  function automatic bit chance(input int percent);
    return below(100) < percent;
  endfunction

  function automatic logic [63:0] draw_wide();
    return {draw(), draw()};
  endfunction

  // verdict
  int errors = 0;
  int mismatches = 0;
  bit finished = 1'b0;
  event never;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
    end
  endtask

  // comparison, a little after every rising edge of each clock
  bit armed = 1'b0;
  longint core_cycles = 0;
  longint fe_cycles = 0;
  longint reg_cycles = 0;
  int words = 0;
  int rds_words = 0;
  bit valid_before = 1'b0;
  logic [39:0] data_before = '0;

  // With +release=1.2 the design under test is release 1.2 and the reference is release 1.1.
  // A flush in a cycle in which the output port loads a word leaves that word in the out_data
  // of release 1.1 while out_valid falls, and release 1.2 keeps the word before it. From such a
  // flush to the next valid word or core reset, out_data is therefore not compared while
  // out_valid is low, and the cycles in which it differs are counted. Release 1.2 must also keep
  // out_data while out_valid is low, resets aside.
  string release_name = "1.1";
  string dut_name = "release 1.1";
  string ref_name = "reference";
  bit hold_data = 1'b0;
  longint idle_differences = 0;
  int flush_loads = 0;
  bit stale_data = 1'b0;
  bit core_reset_seen = 1'b0;

  task automatic compare_port(input string port, input logic [63:0] value, input logic [63:0] expected,
                              input string clock);
    if (value !== expected) begin
      mismatches++;
      errors++;
      if (mismatches <= 20) begin
        $display("BENCH FAIL %0.3f ns (%s): %s differs, %s 0x%0h, %s 0x%0h", $realtime, clock, port, dut_name,
                 value, ref_name, expected);
      end
    end
  endtask

  task automatic compare_all(input string clock);
    compare_port("reg_ack", 64'(dut_reg_ack), 64'(ref_reg_ack), clock);
    compare_port("reg_rdata", 64'(dut_reg_rdata), 64'(ref_reg_rdata), clock);
    compare_port("out_valid", 64'(dut_out_valid), 64'(ref_out_valid), clock);
    if (stale_data && !dut_out_valid && !ref_out_valid) begin
      if (dut_out_data !== ref_out_data && clock == "clk_core") begin
        idle_differences++;
      end
    end else begin
      compare_port("out_data", 64'(dut_out_data), 64'(ref_out_data), clock);
    end
    compare_port("bist_rdata", dut_bist_rdata, ref_bist_rdata, clock);
    compare_port("scan_out", 64'(dut_scan_out), 64'(ref_scan_out), clock);
  endtask

  longint running_cycles = 0;
  int bist_changes = 0;
  logic [63:0] bist_before = '0;

  // out_ready changes 1 ns after the edge, so at 0.5 ns it still holds the value this edge took
  always @(posedge clk_core) begin
    #0.5;
    if (armed) begin
      core_cycles++;
      if (dut.running) begin
        running_cycles++;
      end
      if (valid_before && out_ready) begin
        words++;
        if (data_before[39:38] == 2'd1) begin
          rds_words++;
        end
      end
      compare_all("clk_core");
      if (dut_bist_rdata != bist_before) begin
        bist_changes++;
      end
      if (hold_data && !dut_out_valid && dut_out_data !== data_before && !core_reset_seen
          && dut.rst_core_sync_n) begin
        fail($sformatf("out_data of %s changes while out_valid is low, 0x%0h after 0x%0h", dut_name, dut_out_data,
                       data_before));
      end
    end
    if (dut_out_valid || core_reset_seen || !dut.rst_core_sync_n) begin
      stale_data = 1'b0;
    end
    core_reset_seen = 1'b0;
    bist_before = dut_bist_rdata;
    valid_before = dut_out_valid;
    data_before = dut_out_data;
  end

  always @(negedge dut.rst_core_sync_n) begin
    core_reset_seen = 1'b1;
  end

  // a flush in a load cycle, seen at the falling edge ahead of the rising edge that takes it
  always @(negedge clk_core) begin
    if (hold_data && armed && dut.u_out.u_port.flush && dut.u_out.u_port.load && dut.u_out.u_port.next_valid) begin
      flush_loads++;
      stale_data = 1'b1;
    end
  end

  always @(posedge clk_fe) begin
    #0.5;
    if (armed) begin
      fe_cycles++;
      compare_all("clk_fe");
    end
  end

  always @(posedge clk_reg) begin
    #0.5;
    if (armed) begin
      reg_cycles++;
      compare_all("clk_reg");
    end
  end

  // case files: coefficients, station table and samples, from the workload unless +case=PATH
  // names another case (PATH without the .fe.hex ending)
  string case_path = "tests/cases/workload";
  logic [63:0] samples[$];
  logic [63:0] setup_writes[$];
  logic [15:0] case_coefficient[COEFFICIENTS];

  task automatic load_case();
    int coefficients;
    if (read_hex({case_path, ".fe.hex"}, 7, samples) < 32
        || read_hex({case_path, ".regs.hex"}, 11, setup_writes) < COEFFICIENTS) begin
      fail($sformatf("cannot read the case %s", case_path));
      finish_run();
    end
    coefficients = 0;
    foreach (setup_writes[i]) begin
      if (setup_writes[i][43:32] >= ADDR_COEF && setup_writes[i][43:32] < ADDR_COEF + 12'(COEFFICIENTS)) begin
        case_coefficient[int'(setup_writes[i][43:32] - ADDR_COEF)] = setup_writes[i][15:0];
        coefficients++;
      end
    end
    if (coefficients != COEFFICIENTS) begin
      fail($sformatf("the workload loads %0d coefficients, %0d expected", coefficients, COEFFICIENTS));
      finish_run();
    end
  endtask

  // front-end source, driven 1 ns after each clk_fe edge. Over a frame every mode stays at or
  // below one sample in four cycles, because a faster stream brings frames closer than the
  // transform takes, which the design does not allow for (fmd_xform asserts it).
  localparam int FE_OFF = 0;
  localparam int FE_GAPS = 1;
  localparam int FE_STEADY = 2;
  localparam int FE_JITTER = 3;
  localparam int FE_FLOOD = 4;

  int fe_mode = FE_OFF;
  bit fe_random = 1'b0;
  int fe_slot = 0;
  int fe_offset = 0;
  int fe_next = 0;
  int fe_samples = 0;
  int fe_floods = 0;
  int flood_left = 0;
  int flood_quiet = 0;
  bit frame_started = 1'b0;

  // The flood follows the start of a filter run, as the top-level testbench's full-FIFO check
  // does: 24 samples in a row meet the busy filter, 16 are kept, and the 96 quiet cycles after
  // them bring the stream back to its average rate.
  always @(posedge clk_core) begin
    if (dut.u_poly.run_start) begin
      frame_started = 1'b1;
    end
  end

  always @(posedge clk_fe) begin
    logic [27:0] word;
    bit present;
    #1;
    present = 1'b0;
    if (fe_slot == 0) begin
      fe_offset = below(4);
    end
    if (flood_left > 0 || flood_quiet > 0) begin
      present = flood_left > 0;
      if (flood_left > 0) begin
        flood_left--;
      end else begin
        flood_quiet--;
      end
    end else begin
      case (fe_mode)
        FE_GAPS: present = (fe_slot == 0) && chance(80);
        FE_STEADY: present = (fe_slot == 0);
        FE_JITTER: present = (fe_slot == fe_offset);
        FE_FLOOD: begin
          present = (fe_slot == 0);
          if (frame_started) begin
            flood_left = 23;
            flood_quiet = 96;
            fe_mode = FE_GAPS;
            fe_floods++;
            present = 1'b1;
          end
        end
        default: ;
      endcase
    end
    frame_started = 1'b0;
    fe_slot = (fe_slot + 1) % 4;
    if (present) begin
      if (fe_random) begin
        word = 28'(draw());
      end else begin
        word = samples[fe_next][27:0];
        fe_next = (fe_next + 1) % samples.size();
      end
      fe_i = word[27:14];
      fe_q = word[13:0];
      fe_samples++;
    end
    fe_valid = present;
  end

  // receiver and scan inputs, driven 1 ns after each clk_core edge
  localparam int READY_ALWAYS = 0;
  localparam int READY_MOSTLY = 1;
  localparam int READY_RARELY = 2;
  localparam int READY_NEVER = 3;

  int ready_mode = READY_ALWAYS;

  always @(posedge clk_core) begin
    #1;
    case (ready_mode)
      READY_MOSTLY: out_ready = chance(70);
      READY_RARELY: out_ready = chance(8);
      READY_NEVER: out_ready = 1'b0;
      default: out_ready = 1'b1;
    endcase
    if (chance(2)) begin
      scan_in = 8'(draw());
    end
  end

  // The source and the receiver change their mode every few microseconds while traffic runs.
  bit modes_on = 1'b0;
  bit aiming = 1'b0;

  initial begin
    forever begin
      #(real'(between(1000, 8000)) + 0.25);
      if (modes_on && !aiming) begin
        case (below(10))
          0: fe_mode = FE_OFF;
          1: fe_mode = FE_FLOOD;
          2, 3: fe_mode = FE_STEADY;
          4, 5: fe_mode = FE_JITTER;
          default: fe_mode = FE_GAPS;
        endcase
        fe_random = chance(40);
        case (below(8))
          0: ready_mode = READY_NEVER;
          1: ready_mode = READY_RARELY;
          2, 3, 4: ready_mode = READY_MOSTLY;
          default: ready_mode = READY_ALWAYS;
        endcase
      end
    end
  end

  // register host, acting 1 ns after each clk_reg edge on the reg_ack of the design under test
  bit host_busy = 1'b0;
  bit main_waiting = 1'b0;
  bit traffic_on = 1'b0;
  int accesses = 0;
  int register_reads = 0;
  int register_writes = 0;
  int coefficient_accesses = 0;
  int station_writes = 0;
  int cut_accesses = 0;
  int flag_reads = 0;

  // The host shares rst_reg_n, so it drops a request that the reset interrupts.
  always @(negedge rst_reg_n) begin
    reg_req = 1'b0;
  end

  // One access. ok is 0 when rst_reg_n cut it short, and the caller repeats it.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit ok);
    int cycles;

    ok = 1'b0;
    rdata = '0;
    @(posedge clk_reg);
    #1;
    while (!rst_reg_n && chance(50)) begin
      @(posedge clk_reg);
      #1;
    end
    cycles = 0;
    while (dut_reg_ack) begin
      @(posedge clk_reg);
      #1;
      if (++cycles > ACK_TIMEOUT) begin
        fail("reg_ack stays high before an access");
        return;
      end
    end

    reg_addr = address;
    reg_we = write;
    reg_wdata = wdata;
    reg_req = 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_reg);
      #1;
      if (!reg_req) begin
        cut_accesses++;
        return;
      end
      if (++cycles > ACK_TIMEOUT) begin
        fail($sformatf("no acknowledge for address 0x%03h", address));
        reg_req = 1'b0;
        return;
      end
    end while (!dut_reg_ack);

    // the request drops within two cycles of the acknowledge
    rdata = dut_reg_rdata;
    if (chance(30)) begin
      @(posedge clk_reg);
      #1;
    end
    reg_req = 1'b0;
    ok = 1'b1;
    accesses++;
    if (write) begin
      register_writes++;
    end else begin
      register_reads++;
    end
    if (address >= ADDR_COEF && address < ADDR_COEF + 12'(COEFFICIENTS)) begin
      coefficient_accesses++;
    end
    if (write && address >= ADDR_STATION && address < ADDR_STATION + 12'd48) begin
      station_writes++;
    end
    if (!write && address >= 12'h010 && address <= 12'h013 && rdata != 0) begin
      flag_reads++;
    end

    cycles = 0;
    while (dut_reg_ack) begin
      @(posedge clk_reg);
      #1;
      if (++cycles > ACK_TIMEOUT) begin
        fail($sformatf("reg_ack stuck high after address 0x%03h", address));
        return;
      end
    end

    // the other inputs are free while reg_req is low
    if (chance(40)) begin
      reg_we = 1'(draw());
      reg_addr = 12'(draw());
      reg_wdata = draw();
    end
  endtask

  task automatic repeated_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                 output logic [31:0] rdata);
    bit ok;
    do begin
      access(write, address, wdata, rdata, ok);
    end while (!ok && !finished && errors == 0);
  endtask

  task automatic host_take();
    main_waiting = 1'b1;
    while (host_busy) begin
      @(posedge clk_reg);
    end
    host_busy = 1'b1;
    main_waiting = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    host_take();
    repeated_access(1'b1, address, data, unused);
    host_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    host_take();
    repeated_access(1'b0, address, '0, data);
    host_busy = 1'b0;
  endtask

  // random host traffic: reads of every readable register, settings, station table and coefficients.
  // CONTROL is written by the sequence alone.
  bit stream = 1'b0;

  task automatic random_access();
    logic [31:0] data;
    logic [11:0] address;
    int pick;
    int n;

    pick = below(100);
    if (stream && pick >= 42) begin
      pick = pick < 70 ? 80 : below(42);
    end
    if (pick < 30) begin
      repeated_access(1'b0, READABLE[below(20)], '0, data);
    end else if (pick < 36) begin
      repeated_access(1'b0, ADDR_STATION + 12'(below(48)), '0, data);
    end else if (pick < 42) begin
      repeated_access(1'b0, ADDR_BURST_COUNT, '0, data);
      repeated_access(1'b0, ADDR_BURST_CYCLES, '0, data);
    end else if (pick < 56) begin
      data = draw();
      data[8] = chance(85);
      repeated_access(1'b1, ADDR_STATION + 12'(below(48)), data, data);
    end else if (pick < 64) begin
      address = SETTINGS[below(4)];
      data = draw();
      if (address == 12'h005 && chance(50)) begin
        data = chance(50) ? 32'h0 : 32'(between(0, 1024));
      end
      repeated_access(1'b1, address, data, data);
    end else if (pick < 68) begin
      repeated_access(1'b1, chance(50) ? ADDR_DROP_COUNT : ADDR_BURST_COUNT, draw(), data);
    end else if (pick < 78) begin
      n = below(COEFFICIENTS);
      data = chance(60) ? {16'(draw()), case_coefficient[n]} : draw();
      repeated_access(1'b1, ADDR_COEF + 12'(n), data, data);
    end else if (pick < 90) begin
      repeated_access(1'b0, ADDR_COEF + 12'(below(COEFFICIENTS + 4)), '0, data);
    end else begin
      repeated_access(1'b1, READ_ONLY[below(8)], draw(), data);
    end
  endtask

  initial begin
    forever begin
      @(posedge clk_reg);
      if (traffic_on && !host_busy && !main_waiting) begin
        host_busy = 1'b1;
        random_access();
        host_busy = 1'b0;
        repeat (below(8)) @(posedge clk_reg);
      end
    end
  end

  // memory test port
  localparam int SRAMS = 15;
  localparam int BIST_LATENCY = 6;

  typedef struct {
    int id;
    int address;
    int cycle;
  } pending_t;

  // A word can be read only when both copies hold the same value in it. The state SRAMs are
  // cleared after every core reset, but coefficient and transform words that no write has
  // reached still hold the simulator's random start values, which differ between the copies.
  bit defined[SRAMS][256];
  pending_t pending[$];
  int bist_cycle = 0;
  int bist_writes = 0;
  int bist_reads = 0;
  int bist_early = 0;
  int memory_test_entries = 0;
  int memory_test_pulses = 0;
  int memory_test_resets = 0;

  function automatic int sram_words(input int id);
    return (id == 6 || id == 7 || id == 10 || id == 11) ? 64 : 256;
  endfunction

  function automatic bit sram_cleared(input int id);
    return id < 3 || id > 7;
  endfunction

  function automatic bit readable_word(input int id, input int address);
    return id >= SRAMS || defined[id][address % sram_words(id)];
  endfunction

  initial begin
    for (int id = 0; id < SRAMS; id++) begin
      for (int address = 0; address < 256; address++) begin
        defined[id][address] = sram_cleared(id);
      end
    end
  end

  always @(posedge clk_core) begin
    bist_cycle++;
  end

  // A write is marked defined once it must have reached the macro, and a core reset in between
  // drops it.
  task automatic settle_writes();
    while (pending.size() > 0 && bist_cycle - pending[0].cycle > BIST_LATENCY) begin
      defined[pending[0].id][pending[0].address] = 1'b1;
      void'(pending.pop_front());
    end
  endtask

  task automatic bist_idle();
    bist_we = 1'b0;
    bist_re = 1'b0;
    if (chance(30)) begin
      bist_sel = 4'(draw());
      bist_port = 1'(draw());
      bist_addr = 8'(draw());
      bist_wdata = draw_wide();
    end
  endtask

  // One access, 1 ns after an edge. honoured is 0 until the window is surely open, and a write
  // issued then is not counted as written.
  task automatic bist_access(input bit honoured, input int sweep_index);
    int id;
    int address;
    int pick;

    settle_writes();
    pick = below(100);
    if (sweep_index >= 0) begin
      id = 3 + sweep_index / 256;
      address = sweep_index % 256;
      if (id > 5) begin
        id = 6 + (sweep_index - 768) / 64;
        address = (sweep_index - 768) % 64;
      end
      pick = 50;
    end else begin
      id = below(16);
      address = below(256);
    end
    bist_sel = 4'(id);
    bist_port = 1'(draw());
    bist_addr = 8'(address);
    bist_wdata = draw_wide();
    if (pick < 15) begin
      bist_idle();
    end else if (pick < 60) begin
      bist_we = 1'b1;
      bist_re = chance(10);
      bist_writes++;
      if (honoured && id < SRAMS) begin
        pending.push_back('{id, address % sram_words(id), bist_cycle});
      end
      if (!honoured) begin
        bist_early++;
      end
    end else begin
      if (!readable_word(id, address)) begin
        bist_idle();
      end else begin
        bist_we = 1'b0;
        bist_re = 1'b1;
        bist_reads++;
        if (!honoured) begin
          bist_early++;
        end
      end
    end
  endtask

  // core clear sequences: one starts after every core reset and every memory test exit
  real clear_start_ns = 0.0;

  function automatic bit clear_possible();
    return $realtime < clear_start_ns + 300.0 * 7.3;
  endfunction

  // With +aim_entries, three in five of the entries that may be aimed wait, with the receiver
  // stopped, for three words in the output FIFO outside a clear sequence, and bist_en rises with
  // the receiver ready again. The flush then comes two edges later, in a cycle that loads a word.
  bit aim_entries = 1'b0;
  int aimed_entries = 0;

  task automatic entry_edge(input bit aim);
    @(posedge clk_core);
    #2;
    if (aim_entries && aim) begin
      if (chance(60)) begin
        aiming = 1'b1;
        aimed_entries++;
        if (fe_mode == FE_OFF) begin
          fe_mode = FE_GAPS;
        end
        ready_mode = READY_NEVER;
        for (int cycle = 0; cycle < 20000; cycle++) begin
          @(posedge clk_core);
          #2;
          if (dut.rst_core_sync_n && !dut.clear_active && !dut.bist_active && !clear_possible()
              && dut.u_out.used >= 5'd3) begin
            break;
          end
        end
        ready_mode = READY_ALWAYS;
        aiming = 1'b0;
      end
    end
  endtask

  // Memory test with random accesses. The window opens four edges after E0, which is the first
  // edge after bist_en rises when no clear sequence runs; with one possibly running, writes are
  // counted from 300 cycles on. The first entry writes every coefficient and transform word,
  // so that all of them can be read from then on.
  bit swept = 1'b0;

  task automatic memory_test(input bit with_reset, input bit aim);
    int open_after;
    int cycles;
    int reset_at;
    int sweep;

    entry_edge(aim);
    bist_en = 1'b1;
    memory_test_entries++;
    open_after = clear_possible() ? 300 : 8;
    cycles = between(300, 1200) + (swept ? 0 : 896);
    reset_at = with_reset ? between(20, cycles - 20) : -1;
    sweep = swept ? -1 : 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk_core);
      #1;
      if (cycle == reset_at) begin
        #(real'(below(500)) / 100.0);
        rst_core_n = 1'b0;
        memory_test_resets++;
        pending.delete();
        bist_idle();
        break;
      end
      if (sweep >= 0 && cycle >= open_after) begin
        bist_access(1'b1, sweep);
        sweep = (sweep == 895) ? -1 : sweep + 1;
        swept = swept | (sweep < 0);
      end else begin
        bist_access(cycle >= open_after, -1);
      end
    end
    @(posedge clk_core);
    #1;
    bist_idle();
    #1;
    bist_en = 1'b0;
    if (with_reset) begin
      #(real'(between(200, 900)) + 0.61);
      rst_core_n = 1'b1;
      core_resets++;
    end
    clear_start_ns = $realtime;
    repeat (BIST_LATENCY + 2) @(posedge clk_core);
    settle_writes();
  endtask

  // a pulse of one to three cycles, which completes the entry and then exits
  task automatic memory_test_pulse();
    entry_edge(1'b1);
    bist_en = 1'b1;
    memory_test_pulses++;
    repeat (between(1, 3)) @(posedge clk_core);
    #2;
    bist_en = 1'b0;
    clear_start_ns = $realtime;
  endtask

  // sequence steps
  int pauses = 0;
  int core_resets = 0;
  int fe_resets = 0;
  int reg_resets = 0;

  task automatic wait_idle_status();
    logic [31:0] status;
    for (int tries = 0; tries < 400; tries++) begin
      reg_read(ADDR_STATUS, status);
      if (status[2:1] == 2'b00) begin
        return;
      end
    end
    fail("STATUS shows a clear sequence or memory test for 400 reads");
  endtask

  task automatic wait_running();
    logic [31:0] status;
    for (int tries = 0; tries < 100; tries++) begin
      reg_read(ADDR_STATUS, status);
      if (status[2:0] == 3'b001) begin
        return;
      end
    end
    fail("STATUS does not show running after RUN is set");
  endtask

  // Accesses, RUN included, are served in the clear sequence too, so the wait is left out at times.
  task automatic maybe_wait_idle();
    if (chance(60)) begin
      wait_idle_status();
    end
  endtask

  task automatic load_settings(input bit coefficients);
    foreach (setup_writes[i]) begin
      if (setup_writes[i][43:32] >= ADDR_COEF ? coefficients : 1'b1) begin
        reg_write(setup_writes[i][43:32], setup_writes[i][31:0]);
      end
    end
    foreach (SETTINGS[i]) begin
      if (!stream && chance(40)) begin
        reg_write(SETTINGS[i], draw());
      end
    end
  endtask

  task automatic set_run(input bit run);
    reg_write(ADDR_CONTROL, {chance(20) ? 31'(draw()) : 31'd0, run});
  endtask

  // The SRAM wrappers' assertions look at registers without reset, which start from random
  // values, so they are enabled together with the comparison.
  initial begin
    $assertoff;
  end

  // The copies must start from random values of their own, or the comparison after reset
  // proves less. bus_wdata of the memory test port has no reset in either release.
  initial begin
    #1;
    if (dut.u_bist.bus_wdata === reference.u_bist.bus_wdata) begin
      fail("both copies start with equal register values, run with +verilator+rand+reset+2");
    end
  end

  task automatic power_on();
    #420.0;
    armed = 1'b1;
    $asserton;
    #30.3 rst_reg_n = 1'b1;
    #7.9 rst_fe_n = 1'b1;
    #5.3 rst_core_n = 1'b1;
    clear_start_ns = $realtime;
  endtask

  task automatic pause();
    set_run(1'b0);
    pauses++;
    #(real'(between(500, 20000)) + 0.13);
    set_run(1'b1);
  endtask

  task automatic random_delay(input int low_ns, input int high_ns);
    #(real'(between(low_ns, high_ns)) + real'(below(1000)) / 1000.0);
  endtask

  // A reset often hits an access in flight.
  task automatic reset_delay();
    random_delay(0, 3000);
    if (chance(70)) begin
      for (int cycles = 0; cycles < 200 && !reg_req; cycles++) begin
        @(posedge clk_reg);
      end
      random_delay(0, 250);
    end
  endtask

  task automatic core_reset();
    reset_delay();
    rst_core_n = 1'b0;
    random_delay(200, 1200);
    rst_core_n = 1'b1;
    core_resets++;
    clear_start_ns = $realtime;
    maybe_wait_idle();
    load_settings(chance(30));
    set_run(1'b1);
  endtask

  task automatic fe_reset();
    reset_delay();
    rst_fe_n = 1'b0;
    random_delay(200, 900);
    rst_fe_n = 1'b1;
    fe_resets++;
  endtask

  task automatic reg_reset();
    reset_delay();
    rst_reg_n = 1'b0;
    random_delay(200, 900);
    rst_reg_n = 1'b1;
    reg_resets++;
  endtask

  task automatic after_memory_test(input bit reload);
    maybe_wait_idle();
    if (reload) begin
      for (int n = 0; n < COEFFICIENTS; n++) begin
        reg_write(ADDR_COEF + 12'(n), {16'd0, case_coefficient[n]});
      end
    end
    set_run(1'b1);
  endtask

  // steps of a run: every kind is in the list at least once, in an order drawn from the seed
  localparam int STEP_RUN = 0;
  localparam int STEP_PAUSE = 1;
  localparam int STEP_MEMORY_TEST = 2;
  localparam int STEP_MEMORY_RESET = 3;
  localparam int STEP_PULSE = 4;
  localparam int STEP_CORE_RESET = 5;
  localparam int STEP_FE_RESET = 6;
  localparam int STEP_REG_RESET = 7;
  localparam int STEP_KINDS = 8;

  int steps[$];

  task automatic plan_steps(input int extra);
    int kinds[$];
    int swap;
    kinds = '{STEP_PAUSE, STEP_PAUSE, STEP_MEMORY_TEST, STEP_MEMORY_TEST, STEP_MEMORY_RESET, STEP_PULSE,
              STEP_CORE_RESET, STEP_CORE_RESET, STEP_FE_RESET, STEP_FE_RESET, STEP_REG_RESET,
              STEP_REG_RESET};
    for (int k = 0; k < extra; k++) begin
      kinds.push_back(1 + below(STEP_KINDS - 1));
    end
    for (int k = kinds.size() - 1; k > 0; k--) begin
      int other;
      other = below(k + 1);
      swap = kinds[k];
      kinds[k] = kinds[other];
      kinds[other] = swap;
    end
    steps.delete();
    foreach (kinds[k]) begin
      steps.push_back(STEP_RUN);
      steps.push_back(kinds[k]);
    end
    steps.push_back(STEP_RUN);
  endtask

  // Random bist_* values with bist_en low are ignored, so they run beside the other steps.
  bit bist_noise = 1'b0;

  always @(posedge clk_core) begin
    #1;
    if (bist_noise && !bist_en) begin
      bist_sel = 4'(draw());
      bist_port = 1'(draw());
      bist_addr = 8'(draw());
      bist_we = chance(20);
      bist_re = chance(20) && readable_word(int'(bist_sel), int'(bist_addr));
      bist_wdata = draw_wide();
    end
  end

  task automatic run_step(input int kind);
    case (kind)
      STEP_PAUSE: pause();
      STEP_MEMORY_TEST: begin
        memory_test(1'b0, 1'b1);
        after_memory_test(1'b1);
      end
      STEP_MEMORY_RESET: begin
        memory_test(1'b1, 1'b1);
        maybe_wait_idle();
        load_settings(1'b1);
        set_run(1'b1);
      end
      STEP_PULSE: begin
        // at times a full entry follows at once, with bist_en rising in the clear sequence
        memory_test_pulse();
        if (chance(40)) begin
          repeat (between(2, 40)) @(posedge clk_core);
          memory_test(1'b0, 1'b0);
          after_memory_test(1'b1);
        end else begin
          after_memory_test(1'b0);
        end
      end
      STEP_CORE_RESET: core_reset();
      STEP_FE_RESET: fe_reset();
      STEP_REG_RESET: reg_reset();
      default: begin
        bist_noise = chance(30);
        random_delay(5000, 60000);
        bist_noise = 1'b0;
        @(posedge clk_core);
        #1.5;
        bist_idle();
      end
    endcase
  endtask

  // watchdog, in simulated time
  real deadline_ns = 4.0e6;

  initial begin
    forever begin
      #10000;
      if ($realtime > deadline_ns) begin
        fail("watchdog: the run took too long in simulated time");
        finish_run();
      end
    end
  end

  task automatic finish_run();
    if (finished) begin
      @(never);
    end
    finished = 1'b1;
    $display("seed %0d: %0.1f us simulated", seed, $realtime / 1000.0);
    $display("cycles compared: %0d clk_core (%0d running), %0d clk_fe, %0d clk_reg", core_cycles, running_cycles,
             fe_cycles, reg_cycles);
    $display("output words compared: %0d (%0d RDS), samples presented: %0d, %0d floods", words, rds_words,
             fe_samples, fe_floods);
    $display("register accesses: %0d (%0d reads, %0d writes, %0d coefficient, %0d station writes), %0d cut by rst_reg_n, %0d flag reads not 0",
             accesses, register_reads, register_writes, coefficient_accesses, station_writes, cut_accesses, flag_reads);
    $display("memory test: %0d entries, %0d pulses, %0d with a core reset, %0d writes and %0d reads issued, %0d before the window, %0d bist_rdata changes",
             memory_test_entries, memory_test_pulses, memory_test_resets, bist_writes, bist_reads, bist_early,
             bist_changes);
    $display("pauses: %0d, resets: %0d rst_core_n, %0d rst_fe_n, %0d rst_reg_n", pauses, core_resets, fe_resets,
             reg_resets);
    if (hold_data) begin
      $display("held out_data: %0d entries in a load cycle (%0d aimed), %0d clk_core cycles differing while out_valid is low",
               flush_loads, aimed_entries, idle_differences);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, %0d of them port mismatches", errors, mismatches);
    end
    $finish;
    @(never);
  endtask

  // the run
  initial begin
    int extra;

    if ($timeunit != -9 || $timeprecision > -12) begin
      fail("the bench needs a time unit of 1 ns and a precision of 1 ps or finer");
      finish_run();
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_path));
    stream = $test$plusargs("stream");
    aim_entries = $test$plusargs("aim_entries");
    void'($value$plusargs("release=%s", release_name));
    if (release_name == "1.2") begin
      hold_data = 1'b1;
      dut_name = "release 1.2";
      ref_name = "release 1.1";
    end else if (release_name != "1.1") begin
      fail($sformatf("+release=%s names no pair of releases this bench compares", release_name));
      finish_run();
    end
    extra = 6;
    void'($value$plusargs("extra_steps=%d", extra));
    random_state = random_state ^ (64'(unsigned'(seed)) * 64'hD6E8_FEB8_6659_FD93);
    repeat (8) void'(draw());
    $display("lockstep seed %0d", seed);

    load_case();
    plan_steps(extra);
    deadline_ns = 300000.0 + 100000.0 * real'(steps.size());
    if (stream) begin
      deadline_ns = 400000.0 + 100.0 * real'(samples.size());
    end

    power_on();
    wait_idle_status();
    load_settings(1'b1);
    set_run(1'b1);
    traffic_on = 1'b1;

    // The stream mode feeds the case once at its nominal rate with full ready and register
    // reads alone, so that stations reach RDS block sync as in the model.
    if (stream) begin
      wait_running();
      @(posedge clk_fe);
      #2;
      fe_slot = 0;
      fe_mode = FE_STEADY;
      wait (fe_samples >= samples.size());
      fe_mode = FE_OFF;
    end else begin
      fe_mode = FE_GAPS;
      modes_on = 1'b1;
      foreach (steps[k]) begin
        if (errors > 0) begin
          break;
        end
        run_step(steps[k]);
      end
    end

    // quiet end: the output drains at full ready
    modes_on = 1'b0;
    traffic_on = 1'b0;
    fe_mode = FE_OFF;
    ready_mode = READY_ALWAYS;
    host_take();
    host_busy = 1'b0;
    #20000;
    if (stream && rds_words == 0) begin
      fail("no RDS word left the block, so the stream run shows nothing of the RDS path");
    end
    finish_run();
  end

endmodule

// Register port accesses that meet a core reset or a register port reset
module fmd_regs_reset_tb;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_PILOT_THRESHOLD = 12'h005;
  localparam logic [11:0] ADDR_COEF = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h464D_4401;
  localparam logic [31:0] THRESHOLD_RESET = 32'h200;
  localparam logic [31:0] STATUS_MEMORY_TEST = 32'h4;
  localparam logic [31:0] STATUS_FLAGS = 32'h7;

  // two coefficients with values of our own, in different banks
  localparam logic [15:0] COEF3_VALUE = 16'h3C33;
  localparam logic [15:0] COEF4_VALUE = 16'h4C44;

  // acknowledge of a register access, in clk_reg edges after the capture edge
  localparam int ACK_FIRST = 3;
  localparam int ACK_LAST = 4;

  // bound for an acknowledge that may wait for memory test or a clear sequence
  localparam int ACK_TIMEOUT = 400;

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
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        out_valid;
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
    .fe_valid(1'b0),
    .fe_i(14'd0),
    .fe_q(14'd0),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .out_valid(out_valid),
    .out_ready(1'b1),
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

  // verdicts, one per case
  string case_name = "setup";
  int case_errors = 0;
  int total_errors = 0;
  string failed_cases = "";

  task automatic fail(input string message);
    case_errors++;
    total_errors++;
    if (case_errors <= 5) begin
      $display("%s: %0.1f ns: %s", case_name, $realtime, message);
    end
  endtask

  task automatic begin_case(input string name);
    case_name = name;
    case_errors = 0;
  endtask

  task automatic end_case(input string summary);
    if (case_errors == 0) begin
      $display("%s: PASS (%s)", case_name, summary);
    end else begin
      $display("%s: FAIL (%0d errors; %s)", case_name, case_errors, summary);
      failed_cases = {failed_cases, " ", case_name};
    end
  endtask

  task automatic finish_run();
    if (total_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL in%s", failed_cases);
    end
    $finish;
  endtask

  // watchdog, in simulated time
  initial begin
    #3ms;
    fail("watchdog: the run took too long in simulated time");
    finish_run();
  end

  // The capture edge is the edge at which the port's request flop rises.
  int reg_edge = 0;
  int capture_edge = 0;
  logic captured_before = 1'b0;

  always @(posedge clk_reg) begin
    reg_edge++;
    #0.5;
    if (dut.u_regs.u_host.request && !captured_before) begin
      capture_edge = reg_edge;
    end
    captured_before = dut.u_regs.u_host.request;
  end

  // An acknowledge needs a request, and a port in reset has none. reg_rdata changes only when
  // reg_ack rises for a read, and the port reset clears it.
  logic req_before = 1'b0;
  logic ack_before = 1'b0;
  logic [31:0] rdata_before = '0;

  always @(posedge clk_reg) begin
    #0.5;
    if (reg_ack && !ack_before && !req_before) begin
      fail("reg_ack rose without a request");
    end
    if (!rst_reg_n) begin
      if (reg_ack || reg_rdata !== '0) begin
        fail($sformatf("reg_ack %b, reg_rdata 0x%08h in a register port reset", reg_ack, reg_rdata));
      end
    end else if (reg_rdata !== rdata_before && !(reg_ack && !ack_before && !reg_we)) begin
      fail($sformatf("reg_rdata moved from 0x%08h to 0x%08h with %s", rdata_before, reg_rdata,
                     (reg_ack && !ack_before) ? "a write acknowledged" : "no acknowledge"));
    end
    req_before = reg_req;
    ack_before = reg_ack;
    rdata_before = reg_rdata;
  end

  // port driving, 1 ns after a clk_reg edge
  task automatic next_edge();
    @(posedge clk_reg);
    #1;
  endtask

  task automatic raise(input logic write, input logic [11:0] address, input logic [31:0] data);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  // Waits up to limit edges for reg_ack, checked 1 ns after each edge.
  task automatic wait_ack(input int limit, output bit acked);
    acked = 1'b0;
    for (int edges = 0; edges < limit; edges++) begin
      next_edge();
      if (reg_ack) begin
        acked = 1'b1;
        return;
      end
    end
  endtask

  task automatic wait_ack_low();
    for (int edges = 0; edges < ACK_TIMEOUT; edges++) begin
      if (!reg_ack) begin
        return;
      end
      next_edge();
    end
    fail("reg_ack stays high");
  endtask

  // one complete access
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    bit acked;
    next_edge();
    raise(write, address, wdata);
    wait_ack(ACK_TIMEOUT, acked);
    rdata = reg_rdata;
    reg_req = 1'b0;
    if (!acked) begin
      fail($sformatf("no acknowledge for 0x%03h", address));
    end
    wait_ack_low();
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    access(1'b0, address, '0, data);
    if (data !== expected) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, data, expected));
    end
  endtask

  task automatic wait_flags(input logic [31:0] value, input string what);
    logic [31:0] data;
    for (int tries = 0; tries < 200; tries++) begin
      access(1'b0, ADDR_STATUS, '0, data);
      if ((data & STATUS_FLAGS) == value) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS stays 0x%08h", what, data));
  endtask

  // memory test entry and exit, bist_en driven 2 ns after a clk_core edge
  task automatic set_bist(input logic value);
    @(posedge clk_core);
    #2;
    bist_en = value;
  endtask

  // Case 2: a read whose acknowledge is crossing to clk_reg when rst_core_n falls. reg_ack
  // may rise with the read's data, or the read is done again after the release.
  task automatic case_read_core_reset();
    int trials = 0;
    int acked_in_reset = 0;
    bit acked;
    logic [11:0] address;
    logic [31:0] data;
    real fall_ns;
    real length_ns;
    real release_ns;
    real ack_ns;

    begin_case("case 2");
    for (int trial = 0; trial < 120; trial++) begin
      address = (trial % 2 == 0) ? ADDR_ID : ADDR_STATUS;
      fall_ns = 20.0 + 0.83 * real'(trial);
      length_ns = 200.0 + real'((trial * 37) % 101);
      next_edge();
      raise(1'b0, address, '0);
      @(posedge clk_reg);
      release_ns = $realtime + fall_ns + length_ns;
      fork
        begin
          #(fall_ns) rst_core_n = 1'b0;
          #(length_ns) rst_core_n = 1'b1;
        end
        begin
          #1;
          wait_ack(ACK_TIMEOUT, acked);
          ack_ns = $realtime;
          data = reg_rdata;
          reg_req = 1'b0;
        end
      join
      if (!acked) begin
        fail($sformatf("trial %0d: no acknowledge for the read of 0x%03h", trial, address));
      end else begin
        if (ack_ns < release_ns) begin
          acked_in_reset++;
        end
        if (address == ADDR_ID && data !== ID_VALUE) begin
          fail($sformatf("trial %0d: ID read 0x%08h, rst_core_n fell %0.2f ns after the capture edge",
                         trial, data, fall_ns));
        end
        if (address == ADDR_STATUS && data[31:3] !== 29'h80) begin
          fail($sformatf("trial %0d: STATUS read 0x%08h, rst_core_n fell %0.2f ns after the capture edge",
                         trial, data, fall_ns));
        end
      end
      wait_ack_low();
      #300;
      trials++;
    end

    // a write after a register port reset leaves reg_rdata at 0
    next_edge();
    rst_reg_n = 1'b0;
    #200;
    rst_reg_n = 1'b1;
    access(1'b1, ADDR_PILOT_THRESHOLD, THRESHOLD_RESET, data);
    expect_read(ADDR_ID, ID_VALUE, "ID after the register port reset");
    end_case($sformatf("%0d reads of ID and STATUS, %0d acknowledged inside the core reset", trials,
                       acked_in_reset));
  endtask

  // Case 3: a write acknowledged in a short core reset must not be done again after it. The
  // host takes reg_ack at the edge after it rose and drops reg_req 0 to 2 cycles later.
  localparam int LENGTHS = 7;
  localparam real LENGTH_NS[LENGTHS] = '{200.0, 205.0, 210.0, 220.0, 240.0, 270.0, 300.0};

  task automatic case_write_core_reset();
    int trials = 0;
    int acked_in_reset = 0;
    int done_again = 0;
    bit acked;
    logic [31:0] value;
    logic [31:0] data;
    real fall_ns;
    real length_ns;
    real release_ns;
    real ack_ns;
    int wait_cycles;

    begin_case("case 3");
    for (int trial = 0; trial < 21 * LENGTHS * 3; trial++) begin
      value = 32'h1000 + 32'(trial);
      fall_ns = 80.0 + real'(trial % 21) + 0.613 * real'((trial * 7) % 10) / 10.0;
      length_ns = LENGTH_NS[(trial / 21) % LENGTHS];
      wait_cycles = trial / (21 * LENGTHS);
      next_edge();
      raise(1'b1, ADDR_PILOT_THRESHOLD, value);
      release_ns = $realtime + fall_ns + length_ns;
      ack_ns = 0.0;
      fork
        begin
          #(fall_ns) rst_core_n = 1'b0;
          #(length_ns) rst_core_n = 1'b1;
        end
        begin
          wait_ack(ACK_TIMEOUT, acked);
          ack_ns = $realtime;
          repeat (1 + wait_cycles) next_edge();
          reg_req = 1'b0;
        end
      join
      wait_ack_low();
      #400;
      access(1'b0, ADDR_PILOT_THRESHOLD, '0, data);
      if (!acked) begin
        fail($sformatf("trial %0d: no acknowledge for the write", trial));
      end else if (ack_ns < release_ns) begin
        acked_in_reset++;
        if (data !== THRESHOLD_RESET) begin
          done_again++;
          fail($sformatf("trial %0d: PILOT_THRESHOLD 0x%08h after a write acknowledged in the core reset (fall %0.2f ns after reg_req, %0.0f ns long, reg_req dropped %0d cycles late)",
                         trial, data, fall_ns, length_ns, wait_cycles));
        end
      end else if (data !== value) begin
        fail($sformatf("trial %0d: PILOT_THRESHOLD 0x%08h after a write acknowledged after the core reset",
                       trial, data));
      end
      trials++;
    end
    end_case($sformatf("%0d writes, %0d acknowledged inside the core reset, %0d of them done again after it",
                       trials, acked_in_reset, done_again));
  endtask

  // The access raised after a register port reset, checked against its own result: ID and
  // PILOT_THRESHOLD acknowledged within ACK_FIRST to ACK_LAST edges, COEF 4 with its value.
  task automatic serve_after_port_reset(input int kind, input int trial);
    bit acked;
    int edges;
    logic [31:0] data;
    string what;
    what = (kind == 0) ? "COEF 4 read" : ((kind == 1) ? "ID read" : "PILOT_THRESHOLD write");
    case (kind)
      0: raise(1'b0, ADDR_COEF + 12'd4, '0);
      1: raise(1'b0, ADDR_ID, '0);
      default: raise(1'b1, ADDR_PILOT_THRESHOLD, 32'h3000 + 32'(trial));
    endcase
    wait_ack(ACK_TIMEOUT, acked);
    edges = reg_edge - capture_edge;
    data = reg_rdata;
    reg_req = 1'b0;
    if (!acked) begin
      fail($sformatf("trial %0d: no acknowledge for the %s after the register port reset", trial, what));
      return;
    end
    if (kind == 0 && data !== {16'd0, COEF4_VALUE}) begin
      fail($sformatf("trial %0d: COEF 4 read 0x%08h after the register port reset", trial, data));
    end
    if (kind == 0 && bist_en) begin
      fail($sformatf("trial %0d: COEF 4 read acknowledged in memory test", trial));
    end
    if (kind != 0 && (edges < ACK_FIRST || edges > ACK_LAST)) begin
      fail($sformatf("trial %0d: %s acknowledged %0d edges after its capture", trial, what, edges));
    end
    if (kind == 1 && data !== ID_VALUE) begin
      fail($sformatf("trial %0d: ID read 0x%08h after the register port reset", trial, data));
    end
    wait_ack_low();
    if (kind == 2) begin
      expect_read(ADDR_PILOT_THRESHOLD, 32'h3000 + 32'(trial),
                  $sformatf("trial %0d: PILOT_THRESHOLD written after the register port reset", trial));
    end
  endtask

  // Case 4a: a read of COEF 3 held by memory test meets a register port reset.
  localparam int DELAYS = 4;
  localparam int DELAY_EDGES[DELAYS] = '{1, 4, 12, 36};

  task automatic case_port_reset_memory_test();
    int trials = 0;
    int kind;
    real fall_ns;
    real length_ns;

    begin_case("case 4a");
    for (int trial = 0; trial < 16; trial++) begin
      kind = trial % 2;
      fall_ns = 40.0 + 17.3 * real'(trial);
      length_ns = 200.0 + real'((trial * 13) % 41);
      set_bist(1'b1);
      wait_flags(STATUS_MEMORY_TEST, "memory test entry");
      next_edge();
      raise(1'b0, ADDR_COEF + 12'd3, '0);
      @(posedge clk_reg);
      #(fall_ns);
      rst_reg_n = 1'b0;
      reg_req = 1'b0;
      #(length_ns);
      rst_reg_n = 1'b1;
      repeat (DELAY_EDGES[(trial / 2) % DELAYS]) next_edge();

      // memory test ends a while after the new access is raised
      fork
        begin
          repeat (60) @(posedge clk_reg);
          set_bist(1'b0);
        end
        serve_after_port_reset(kind, trial);
      join
      if (kind == 1) begin
        expect_read(ADDR_COEF + 12'd4, {16'd0, COEF4_VALUE}, $sformatf("trial %0d: COEF 4 after ID", trial));
      end
      wait_flags('0, "memory test exit");
      trials++;
    end
    end_case($sformatf("%0d register port resets in memory test, then a read of COEF 4 or ID", trials));
  endtask

  // Case 4b: a read of COEF 3 waiting for the clear sequence meets a register port reset.
  task automatic case_port_reset_clear();
    int trials = 0;
    int kind;
    real core_length_ns;
    real fall_ns;
    real length_ns;

    begin_case("case 4b");
    for (int trial = 0; trial < 16; trial++) begin
      kind = (trial % 2 == 0) ? 0 : 2;
      core_length_ns = 200.5 + real'((trial * 23) % 60);
      fall_ns = core_period_ns * (10.0 + real'((trial * 7) % 11)) + 0.41 * real'(trial % 5);
      length_ns = 200.0 + real'((trial * 11) % 41);
      next_edge();
      rst_core_n = 1'b0;
      #(core_length_ns);
      rst_core_n = 1'b1;
      raise(1'b0, ADDR_COEF + 12'd3, '0);
      #(fall_ns);
      rst_reg_n = 1'b0;
      reg_req = 1'b0;
      #(length_ns);
      rst_reg_n = 1'b1;
      next_edge();
      serve_after_port_reset(kind, trial);
      wait_flags('0, "clear sequence");
      trials++;
    end
    end_case($sformatf("%0d register port resets in the clear sequence, then a read of COEF 4 or a write",
                       trials));
  endtask

  // the run
  initial begin
    logic [31:0] data;

    repeat (6) @(posedge clk_reg);
    #3.1 rst_reg_n = 1'b1;
    #7.9 rst_fe_n = 1'b1;
    #5.3 rst_core_n = 1'b1;
    wait_flags('0, "clear sequence after power-on reset");
    expect_read(ADDR_ID, ID_VALUE, "ID");
    access(1'b1, ADDR_COEF + 12'd3, {16'd0, COEF3_VALUE}, data);
    access(1'b1, ADDR_COEF + 12'd4, {16'd0, COEF4_VALUE}, data);
    expect_read(ADDR_COEF + 12'd3, {16'd0, COEF3_VALUE}, "COEF 3");
    expect_read(ADDR_COEF + 12'd4, {16'd0, COEF4_VALUE}, "COEF 4");
    if (total_errors != 0) begin
      $display("setup: FAIL");
      failed_cases = " setup";
      finish_run();
    end

    case_read_core_reset();
    case_write_core_reset();
    case_port_reset_memory_test();
    case_port_reset_clear();
    finish_run();
  end

endmodule

// bist_rdata through core resets whose two synchronizers release on different edges
module fmd_bist_reset_tb;

  // SRAMs by bist_sel code: a coefficient bank, kept through a core reset, and the
  // discriminator's loop state, which the clear sequence sets to zero
  localparam logic [3:0] SEL_COEF = 4'd3;
  localparam logic [3:0] SEL_LOOP = 4'd10;
  localparam logic [63:0] COEF_MASK = 64'hFFFF;

  // a read sampled at edge n shows on bist_rdata at edge n+5
  localparam int READ_EDGES = 5;

  // edges from the rise of rst_core_n to a synchronizer's release
  localparam int RELEASE_EDGES = 2;

  localparam real RESET_NS = 203.0;
  localparam int AFTER_RELEASE_EDGES = 60;
  localparam int SEQUENCE_TIMEOUT = 600;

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
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        out_valid;
  logic [39:0] out_data;
  logic        bist_en = 1'b0;
  logic [3:0]  bist_sel = 4'd15;
  logic [7:0]  bist_addr = '0;
  logic        bist_we = 1'b0;
  logic        bist_re = 1'b0;
  logic [63:0] bist_wdata = '0;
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
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(12'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_data(out_data),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_port(1'b0),
    .bist_addr(bist_addr),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_wdata(bist_wdata),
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
    #1ms;
    fail("watchdog: the run took too long in simulated time");
    finish_run();
  end

  // edge count
  int core_edge = 0;

  always @(posedge clk_core) begin
    core_edge++;
  end

  // Window checks, 0.5 ns after every clk_core edge, from the fall of rst_core_n until the edge
  // before the one at which the next read reaches bist_rdata (window_last, 0 while no read
  // is issued). The words of the run before the reset are the stale ones.
  bit window_open = 1'b0;
  int window_last = 0;
  logic [63:0] stale_words[2];
  string variant_name = "";
  int zero_edges = 0;
  int stale_edges = 0;
  int other_edges = 0;
  int port_edges = 0;

  always @(posedge clk_core) begin
    #0.5;
    if (window_open) begin
      if (bist_rdata === '0) begin
        zero_edges++;
      end else if (bist_rdata === stale_words[0] || bist_rdata === stale_words[1]) begin
        stale_edges++;
        fail($sformatf("%s: bist_rdata shows 0x%016h, a word read before the core reset", variant_name,
                       bist_rdata));
      end else begin
        other_edges++;
        fail($sformatf("%s: bist_rdata shows 0x%016h after the core reset", variant_name, bist_rdata));
      end
      if (out_valid !== 1'b0 || out_data !== '0) begin
        port_edges++;
        fail($sformatf("%s: out_valid %b, out_data 0x%010h after the core reset", variant_name, out_valid,
                       out_data));
      end
      if (window_last != 0 && core_edge >= window_last) begin
        window_open = 1'b0;
      end
    end
  end

  // Release edges of both synchronizers, counted from the rise of rst_core_n
  int rise_edge = 0;
  bit rise_seen = 1'b0;
  int core_release = 0;
  int port_release = 0;

  always @(posedge clk_core) begin
    #0.5;
    if (rise_seen) begin
      if (core_release == 0 && dut.rst_core_sync_n === 1'b1) begin
        core_release = core_edge - rise_edge;
      end
      if (port_release == 0 && dut.rst_port_sync_n === 1'b1) begin
        port_release = core_edge - rise_edge;
      end
    end
  end

  // no samples and no RUN, so no word is ever offered
  always @(posedge clk_core) begin
    #0.5;
    if (rst_core_n && !window_open && out_valid !== 1'b0) begin
      fail("out_valid high with no traffic");
    end
  end

  // port driving, 2 ns after a clk_core edge
  task automatic next_edge();
    @(posedge clk_core);
    #2;
  endtask

  // STATUS flags of the sequencer, read from the design
  task automatic wait_sequencer(input bit clearing, input logic value, input string what);
    for (int edges = 0; edges < SEQUENCE_TIMEOUT; edges++) begin
      if ((clearing ? dut.clear_active : dut.bist_active) === value) begin
        return;
      end
      next_edge();
    end
    fail($sformatf("%s: timed out", what));
  endtask

  task automatic memory_test_enter();
    next_edge();
    bist_en = 1'b1;
    wait_sequencer(1'b0, 1'b1, "memory test entry");
    repeat (4) next_edge();
  endtask

  task automatic memory_test_exit();
    next_edge();
    bist_en = 1'b0;
    wait_sequencer(1'b0, 1'b0, "memory test exit");
    wait_sequencer(1'b1, 1'b0, "clear sequence after memory test");
  endtask

  task automatic memory_write(input logic [3:0] select, input logic [7:0] address, input logic [63:0] data);
    next_edge();
    bist_sel = select;
    bist_addr = address;
    bist_wdata = data;
    bist_we = 1'b1;
    next_edge();
    bist_we = 1'b0;
    bist_wdata = '0;
  endtask

  // a read, sampled at the next edge; closes the window check before its data arrive
  task automatic memory_read_issue(input logic [3:0] select, input logic [7:0] address);
    next_edge();
    bist_sel = select;
    bist_addr = address;
    bist_re = 1'b1;
    if (window_open) begin
      window_last = core_edge + READ_EDGES;
    end
    next_edge();
    bist_re = 1'b0;
  endtask

  task automatic memory_read(input logic [3:0] select, input logic [7:0] address, input logic [63:0] expected,
                             input string what);
    memory_read_issue(select, address);
    repeat (READ_EDGES) next_edge();
    if (bist_rdata !== expected) begin
      fail($sformatf("%s: bist_rdata 0x%016h, expected 0x%016h", what, bist_rdata, expected));
    end
  endtask

  // First stage of one synchronizer held at 0 across the first edge after the release, so that
  // it releases one edge late
  task automatic hold_first_stage(input string late, input bit hold);
    if (late == "core") begin
      if (hold) force dut.u_core_reset.stage[0] = 1'b0;
      else release dut.u_core_reset.stage[0];
    end else if (late == "port") begin
      if (hold) force dut.u_port_reset.stage[0] = 1'b0;
      else release dut.u_port_reset.stage[0];
    end
  endtask

  // One core reset after a memory test read. The variants: reset in memory test, reset with a
  // read in flight, reset after memory test has ended.
  task automatic core_reset_after_read(input string late, input string variant, input int index);
    logic [7:0] address;
    logic [63:0] coef_word;
    logic [63:0] loop_word;

    address = 8'(17 + 5 * index);
    coef_word = (64'hA5C3 ^ 64'(index * 16'h1111)) & COEF_MASK;
    loop_word = 64'hC0DE_5A5A_0F0F_1234 ^ {16'(index), 48'h0};
    stale_words[0] = coef_word;
    stale_words[1] = loop_word;
    variant_name = variant;

    // a word of each SRAM, read back
    memory_test_enter();
    memory_write(SEL_COEF, address, coef_word);
    memory_write(SEL_LOOP, address, loop_word);
    memory_read(SEL_COEF, address, coef_word, $sformatf("%s: coefficient word before the reset", variant));
    memory_read(SEL_LOOP, address, loop_word, $sformatf("%s: loop state word before the reset", variant));

    if (variant == "read in flight") begin
      memory_read_issue(SEL_COEF, address);
    end else if (variant == "after exit") begin
      memory_test_exit();
      if (bist_rdata !== loop_word) begin
        fail($sformatf("%s: bist_rdata 0x%016h after memory test, expected the last word read", variant,
                       bist_rdata));
      end
      next_edge();
    end

    // reset
    window_last = 0;
    window_open = 1'b1;
    rst_core_n = 1'b0;
    bist_en = 1'b0;
    #0.1;
    if (bist_rdata !== '0 || out_valid !== 1'b0) begin
      fail($sformatf("%s: bist_rdata 0x%016h, out_valid %b as rst_core_n falls", variant, bist_rdata,
                     out_valid));
    end
    #(RESET_NS);
    next_edge();
    core_release = 0;
    port_release = 0;
    rise_edge = core_edge;
    rise_seen = 1'b1;
    rst_core_n = 1'b1;
    hold_first_stage(late, 1'b1);
    @(posedge clk_core);
    #1;
    hold_first_stage(late, 1'b0);

    // the next read, well after both releases
    repeat (AFTER_RELEASE_EDGES) next_edge();
    rise_seen = 1'b0;
    if (core_release != RELEASE_EDGES + (late == "core") || port_release != RELEASE_EDGES + (late == "port")) begin
      fail($sformatf("%s: u_core_reset released at edge %0d, u_port_reset at edge %0d after rst_core_n rose",
                     variant, core_release, port_release));
    end
    memory_test_enter();
    memory_read(SEL_COEF, address, coef_word, $sformatf("%s: coefficient word after the reset", variant));
    if (window_open) begin
      fail($sformatf("%s: the window check did not end at the read", variant));
      window_open = 1'b0;
    end
    memory_read(SEL_LOOP, address, '0, $sformatf("%s: loop state word after the reset", variant));
    memory_test_exit();
  endtask

  task automatic run_case(input string name, input int number, input string late);
    string releases;
    string summary;

    case_name = name;
    case_errors = 0;
    zero_edges = 0;
    stale_edges = 0;
    other_edges = 0;
    port_edges = 0;
    releases = "";
    core_reset_after_read(late, "in memory test", 3 * number);
    releases = $sformatf("u_core_reset at edge %0d, u_port_reset at %0d", core_release, port_release);
    core_reset_after_read(late, "read in flight", 3 * number + 1);
    core_reset_after_read(late, "after exit", 3 * number + 2);

    summary = $sformatf("%s late, %s; 3 core resets, bist_rdata 0 at %0d edges, a word read before the reset at %0d, another word at %0d; out_valid or out_data set at %0d; other failures %0d",
                        late, releases, zero_edges, stale_edges, other_edges, port_edges,
                        case_errors - stale_edges - other_edges - port_edges);
    if (case_errors == 0) begin
      $display("%s: PASS (%s)", case_name, summary);
    end else begin
      $display("%s: FAIL (%0d errors; %s)", case_name, case_errors, summary);
      failed_cases = {failed_cases, " ", case_name};
    end
  endtask

  // the run
  initial begin
    repeat (4) @(posedge clk_reg);
    #3.1 rst_reg_n = 1'b1;
    #7.9 rst_fe_n = 1'b1;
    #5.3 rst_core_n = 1'b1;
    wait_sequencer(1'b1, 1'b1, "clear sequence after power-on reset");
    wait_sequencer(1'b1, 1'b0, "clear sequence after power-on reset");
    if (bist_rdata !== '0 || out_valid !== 1'b0) begin
      fail($sformatf("bist_rdata 0x%016h, out_valid %b after power-on reset", bist_rdata, out_valid));
      $display("setup: FAIL");
      failed_cases = " setup";
      finish_run();
    end

    run_case("case a", 0, "core");
    run_case("case b", 1, "port");
    run_case("case c", 2, "none");
    finish_run();
  end

endmodule

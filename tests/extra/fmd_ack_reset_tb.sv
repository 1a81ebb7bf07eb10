// Register writes acknowledged in a core reset of the shortest allowed length
module fmd_ack_reset_tb;

  // register map
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_PILOT_THRESHOLD = 12'h005;

  localparam logic [31:0] THRESHOLD_RESET = 32'h200;
  localparam logic [31:0] STATUS_FLAGS = 32'h7;

  localparam int ACK_TIMEOUT = 400;

  // The core reset is held for 200 ns, the shortest that the specification allows. It falls
  // from 70 ns after the request on, at a point that moves by 0.5 ns from one trial to the next
  // over one clk_reg period, so that the acknowledge meets the reset's arrival on clk_reg at
  // every phase.
  localparam real RESET_NS = 200.0;
  localparam real FALL_FIRST_NS = 70.0;
  localparam real FALL_STEP_NS = 0.5;
  localparam int TRIALS = 80;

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

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("%0.1f ns: %s", $realtime, message);
    end
  endtask

  task automatic finish_run();
    $display(errors == 0 ? "BENCH PASS" : $sformatf("BENCH FAIL %0d errors", errors));
    $finish;
  endtask

  initial begin
    #5ms;
    fail("watchdog: the run took too long in simulated time");
    finish_run();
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

  task automatic wait_ack(output bit acked);
    acked = 1'b0;
    for (int edges = 0; edges < ACK_TIMEOUT; edges++) begin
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

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit acked;
    next_edge();
    raise(1'b0, address, '0);
    wait_ack(acked);
    data = reg_rdata;
    reg_req = 1'b0;
    if (!acked) begin
      fail($sformatf("no acknowledge for the read of 0x%03h", address));
    end
    wait_ack_low();
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] data;
    for (int tries = 0; tries < 200; tries++) begin
      read(ADDR_STATUS, data);
      if ((data & STATUS_FLAGS) == '0) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS stays 0x%08h", what, data));
  endtask

  // One write of PILOT_THRESHOLD with the core reset falling fall_ns after the request. The
  // host's flop takes reg_ack at the edge after it rises and drops reg_req two cycles later,
  // the latest that step 4 of the handshake allows. A write acknowledged before the release is
  // complete and must not be done again, so the register then reads its reset value.
  task automatic write_in_reset(input int trial, input real fall_ns, output bit in_reset);
    bit acked;
    logic [31:0] value;
    logic [31:0] data;
    real release_ns;
    real ack_ns;

    value = 32'h1000 + 32'(trial);
    next_edge();
    raise(1'b1, ADDR_PILOT_THRESHOLD, value);
    release_ns = $realtime + fall_ns + RESET_NS;
    fork
      begin
        #(fall_ns) rst_core_n = 1'b0;
        #(RESET_NS) rst_core_n = 1'b1;
      end
      begin
        wait_ack(acked);
        ack_ns = $realtime;
        repeat (3) next_edge();
        reg_req = 1'b0;
      end
    join
    wait_ack_low();
    wait_idle("clear sequence after the core reset");
    read(ADDR_PILOT_THRESHOLD, data);

    in_reset = acked && ack_ns < release_ns;
    if (!acked) begin
      fail($sformatf("trial %0d: no acknowledge for the write", trial));
    end else if (in_reset && data !== THRESHOLD_RESET) begin
      fail($sformatf("trial %0d: PILOT_THRESHOLD 0x%08h after a write acknowledged in the core reset, which fell %0.2f ns after reg_req (done again after the release)",
                     trial, data, fall_ns));
    end else if (!in_reset && data !== value) begin
      fail($sformatf("trial %0d: PILOT_THRESHOLD 0x%08h after a write acknowledged after the core reset", trial,
                     data));
    end
  endtask

  initial begin
    int acked_in_reset;
    bit in_reset;

    repeat (6) @(posedge clk_reg);
    #3.1 rst_reg_n = 1'b1;
    #7.9 rst_fe_n = 1'b1;
    #5.3 rst_core_n = 1'b1;
    wait_idle("clear sequence after power-on reset");

    acked_in_reset = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      write_in_reset(trial, FALL_FIRST_NS + FALL_STEP_NS * real'(trial), in_reset);
      acked_in_reset += in_reset;
    end

    // Without writes acknowledged inside the reset the run shows nothing.
    if (acked_in_reset == 0) begin
      fail("no write was acknowledged inside the core reset");
    end
    $display("writes: %0d, %0d acknowledged inside the core reset, %0d errors", TRIALS, acked_in_reset,
             errors);
    finish_run();
  end

endmodule

// Unit bench: register port and register file
`timescale 1ns/1ps
module tb_regs;

  import fmd_pkg::*;

  localparam int TAPS = 6;

  logic clk_reg = 1'b0;
  logic clk_core = 1'b0;

  always #20.0 clk_reg = ~clk_reg;
  always #3.65 clk_core = ~clk_core;

  logic         rst_reg_n = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_core_sync_n;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         run;
  logic         run_clear = 1'b0;
  logic         clear_active = 1'b0;
  logic         bist_active = 1'b0;
  logic [287:0] station_bin;
  logic [47:0]  station_enable;
  logic [47:0]  station_deemph;
  logic [47:0]  station_fresh;
  logic         fresh_clear = 1'b0;
  logic [5:0]   fresh_station = '0;
  logic [3:0]   disc_kp;
  logic [3:0]   disc_ki;
  logic [3:0]   pilot_kp;
  logic [3:0]   pilot_ki;
  logic [15:0]  pilot_threshold;
  logic [3:0]   costas_gain;
  logic [3:0]   timing_gain;
  logic         coef_req;
  logic         coef_we;
  logic [7:0]   coef_index;
  logic [15:0]  coef_wdata;
  logic         coef_ack = 1'b0;
  logic [15:0]  coef_rdata = '0;
  logic         block_done = 1'b0;
  logic         burst_done = 1'b0;
  logic         burst_active = 1'b0;
  logic         drop = 1'b0;
  logic         pilot_valid = 1'b0;
  logic [5:0]   pilot_station = '0;
  logic         pilot_present = 1'b0;
  logic         sync_valid = 1'b0;
  logic [5:0]   sync_station = '0;
  logic         sync_state = 1'b0;

  fmd_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .test_mode(1'b0),
    .rst_sync_n(rst_core_sync_n)
  );

  fmd_regs #(.TAPS(TAPS)) dut (.*, .test_mode(1'b0));

  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // coefficient port of the filter, with a random wait
  logic [15:0] coef_memory [256];
  bit coef_blocked = 1'b0;

  initial begin
    for (int n = 0; n < 256; n++) begin
      coef_memory[n] = 16'(n * 77 + 5);
    end
    forever begin
      @(negedge clk_core);
      if (coef_req && !coef_blocked) begin
        repeat ($urandom_range(0, 12)) @(negedge clk_core);
        if (coef_we) begin
          coef_memory[coef_index] = coef_wdata;
        end
        coef_rdata = coef_memory[coef_index];
        coef_ack = 1'b1;
        @(negedge clk_core);
        coef_ack = 1'b0;
      end
    end
  end

  realtime ack_time;
  realtime core_release_time;

  // The host drives one nanosecond after a rising edge of clk_reg and reads
  // outputs there, to stay clear of the edge.
  task automatic access(input bit we, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int edges;
    @(posedge clk_reg);
    #1;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    edges = 0;
    do begin
      @(posedge clk_reg);
      #1;
      edges++;
    end while (!reg_ack && edges < 2000);
    check(edges < 2000, $sformatf("access to %h acknowledged", addr));
    ack_time = $realtime;
    rdata = reg_rdata;
    reg_req = 1'b0;
    edges = 0;
    do begin
      @(posedge clk_reg);
      #1;
      edges++;
    end while (reg_ack && edges < 2000);
  endtask

  // edges from request capture to reg_ack, and from request drop to reg_ack low
  int reg_edge = 0;
  int capture_edge = 0;
  int drop_edge = 0;
  int ack_edges = 0;
  int release_edges = 0;
  logic request_seen = 1'b0;
  logic ack_seen = 1'b0;

  always @(posedge clk_reg) begin
    reg_edge++;
  end

  always @(negedge clk_reg) begin
    if (dut.u_host.request && !request_seen) begin
      capture_edge = reg_edge;
    end
    if (!dut.u_host.request && request_seen) begin
      drop_edge = reg_edge;
    end
    if (reg_ack && !ack_seen) begin
      ack_edges = reg_edge - capture_edge;
    end
    if (!reg_ack && ack_seen) begin
      release_edges = reg_edge - drop_edge;
    end
    request_seen = dut.u_host.request;
    ack_seen = reg_ack;
  end

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, addr, 32'h0, value);
    check(value === expected, $sformatf("%s: read %h, expected %h", what, value, expected));
  endtask

  task automatic pulse_block_done();
    @(negedge clk_core);
    block_done = 1'b1;
    @(negedge clk_core);
    block_done = 1'b0;
  endtask

  // no acknowledge while the core is in reset
  int core_fall_edge = 0;
  int max_ack_edges_after_reset = 0;

  always @(negedge rst_core_n) begin
    core_fall_edge = reg_edge;
  end

  always @(negedge clk_reg) begin
    if (!rst_core_n && reg_ack && reg_edge - core_fall_edge > max_ack_edges_after_reset) begin
      max_ack_edges_after_reset = reg_edge - core_fall_edge;
    end
  end

  logic [31:0] value;
  int min_ack = 1000;
  int max_ack = 0;
  int min_release = 1000;
  int max_release = 0;
  int served;

  initial begin
    void'($urandom(11));
    #(300);
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;
    #(300);

    // identity, reset values, read and write
    expect_read(12'h000, 32'h464D4401, "ID");
    expect_read(12'h002, 32'h0000_0600, "STATUS after reset");
    expect_read(12'h003, {24'd0, DISC_KI_RESET, DISC_KP_RESET}, "DISC_GAINS reset");
    expect_read(12'h004, {24'd0, PILOT_KI_RESET, PILOT_KP_RESET}, "PILOT_GAINS reset");
    expect_read(12'h005, {16'd0, PILOT_THRESHOLD_RESET}, "PILOT_THRESHOLD reset");
    expect_read(12'h006, {24'd0, TIMING_RESET, COSTAS_RESET}, "RDS_GAINS reset");
    write(12'h003, 32'hFFFF_FF5A);
    expect_read(12'h003, 32'h0000_005A, "DISC_GAINS");
    check(disc_kp == 4'hA && disc_ki == 4'h5, "disc gain outputs");
    write(12'h004, 32'h0000_0021);
    write(12'h005, 32'h0001_8765);
    write(12'h006, 32'h0000_0043);
    check(pilot_kp == 4'h1 && pilot_ki == 4'h2 && pilot_threshold == 16'h8765, "pilot outputs");
    check(costas_gain == 4'h3 && timing_gain == 4'h4, "RDS gain outputs");
    expect_read(12'h007, 32'h0, "unmapped 0x007");
    write(12'h007, 32'hFFFF_FFFF);
    expect_read(12'h007, 32'h0, "unmapped 0x007 after write");
    expect_read(12'h070, 32'h0, "station 48 does not exist");
    expect_read(12'hFFF, 32'h0, "unmapped 0xFFF");
    for (int i = 0; i < 20; i++) begin
      access(1'b0, 12'h000, 32'h0, value);
      min_ack = (ack_edges < min_ack) ? ack_edges : min_ack;
      max_ack = (ack_edges > max_ack) ? ack_edges : max_ack;
      min_release = (release_edges < min_release) ? release_edges : min_release;
      max_release = (release_edges > max_release) ? release_edges : max_release;
    end
    $display("register read: reg_ack rises %0d to %0d edges after the capture edge, falls %0d to %0d edges after the request drops",
             min_ack, max_ack, min_release, max_release);

    // run, status and run_clear
    write(12'h001, 32'h1);
    check(run == 1'b1, "RUN set");
    expect_read(12'h002, 32'h0000_0601, "STATUS running");
    clear_active = 1'b1;
    expect_read(12'h002, 32'h0000_0602, "STATUS clearing, served in the clear sequence");
    clear_active = 1'b0;
    bist_active = 1'b1;
    expect_read(12'h002, 32'h0000_0604, "STATUS memory test");
    bist_active = 1'b0;
    @(negedge clk_core);
    run_clear = 1'b1;
    @(negedge clk_core);
    run_clear = 1'b0;
    check(run == 1'b0, "run_clear clears RUN");

    // coefficients
    write(12'h105, 32'h0000_BEEF);
    check(coef_memory[5] == 16'hBEEF, "coefficient 5 written");
    expect_read(12'h105, 32'h0000_BEEF, "coefficient 5");
    expect_read(12'h100 + 12'd191, {16'd0, coef_memory[191]}, "last coefficient");
    expect_read(12'h100 + 12'd192, 32'h0, "coefficient beyond 32 x TAPS");
    bist_active = 1'b1;
    fork
      write(12'h106, 32'h0000_1234);
      begin
        #(3000);
        check(coef_memory[6] != 16'h1234, "coefficient write held during memory test");
        bist_active = 1'b0;
      end
    join
    check(coef_memory[6] == 16'h1234, "coefficient write done after memory test");

    // station table: pending copy, taken per group at block_done
    expect_read(12'h008, 32'd0, "FRAME_COUNT");
    write(12'h047, {22'd0, 1'b1, 1'b1, 2'b00, 6'd12});
    expect_read(12'h047, 32'h0000_030C, "station 7 pending entry");
    check(station_bin[6*7 +: 6] == 6'd0 && !station_enable[7], "station 7 active entry unchanged");
    pulse_block_done();
    expect_read(12'h00C, 32'd0, "TABLE_FRAME after frame 0");
    check(station_bin[6*7 +: 6] == 6'd0, "station 7 not taken at block 0");
    pulse_block_done();
    check(station_bin[6*7 +: 6] == 6'd12 && station_enable[7] && station_deemph[7], "station 7 taken at block 1");
    check(station_fresh == 48'd1 << 7, "station 7 fresh after a bin change");
    @(negedge clk_core);
    fresh_clear = 1'b1;
    fresh_station = 6'd7;
    @(negedge clk_core);
    fresh_clear = 1'b0;
    check(station_fresh == 48'd0, "fresh_clear");
    write(12'h047, {22'd0, 1'b0, 1'b1, 2'b00, 6'd12});
    repeat (8) pulse_block_done();
    check(!station_deemph[7] && station_fresh == 48'd0, "de-emphasis change keeps the state");
    expect_read(12'h00C, 32'd2, "TABLE_FRAME");
    expect_read(12'h008, 32'd10, "FRAME_COUNT");
    write(12'h040 + 12'd47, {22'd0, 2'b01, 2'b00, 6'd63});
    repeat (7) pulse_block_done();
    check(station_enable[47] && station_bin[6*47 +: 6] == 6'd63, "station 47 taken at block 7");
    expect_read(12'h00C, 32'd10, "TABLE_FRAME after station 47");
    clear_active = 1'b1;
    #(100);
    clear_active = 1'b0;
    expect_read(12'h008, 32'd0, "FRAME_COUNT restarts after a clear sequence");

    // counters
    repeat (5) begin
      @(negedge clk_core);
      drop = 1'b1;
      @(negedge clk_core);
      drop = 1'b0;
    end
    expect_read(12'h009, 32'd5, "DROP_COUNT");
    write(12'h009, 32'd0);
    expect_read(12'h009, 32'd0, "DROP_COUNT cleared");
    repeat (3) begin
      @(negedge clk_core);
      burst_active = 1'b1;
      repeat (54) @(negedge clk_core);
      burst_active = 1'b0;
      burst_done = 1'b1;
      @(negedge clk_core);
      burst_done = 1'b0;
    end
    expect_read(12'h00A, 32'd3, "BURST_COUNT");

    // a burst between the two reads must not reach the copy
    @(negedge clk_core);
    burst_active = 1'b1;
    repeat (54) @(negedge clk_core);
    burst_active = 1'b0;
    burst_done = 1'b1;
    @(negedge clk_core);
    burst_done = 1'b0;
    expect_read(12'h00B, 32'd162, "BURST_CYCLES copied by the BURST_COUNT read");
    expect_read(12'h00A, 32'd4, "BURST_COUNT after one more burst");
    expect_read(12'h00B, 32'd216, "BURST_CYCLES copied by the second BURST_COUNT read");
    write(12'h00A, 32'd0);
    expect_read(12'h00A, 32'd0, "BURST_COUNT cleared");
    expect_read(12'h00B, 32'd0, "BURST_CYCLES cleared");

    // pilot and sync flags
    @(negedge clk_core);
    pilot_valid = 1'b1;
    pilot_station = 6'd40;
    pilot_present = 1'b1;
    sync_valid = 1'b1;
    sync_station = 6'd3;
    sync_state = 1'b1;
    @(negedge clk_core);
    pilot_valid = 1'b0;
    sync_valid = 1'b0;
    expect_read(12'h011, 32'h0000_0100, "PILOT_PRESENT1");
    expect_read(12'h010, 32'h0, "PILOT_PRESENT0");
    expect_read(12'h012, 32'h0000_0008, "RDS_SYNC0");

    // core reset alone, at random points of an access
    for (int trial = 0; trial < 30; trial++) begin
      write(12'h003, 32'h33);
      fork
        begin
          access(1'b1, 12'h003, 32'h77, value);
        end
        begin
          #($urandom_range(0, 600) * 1.0 + $urandom_range(0, 99) * 0.01);
          rst_core_n = 1'b0;
          #(200.0 + $urandom_range(0, 300));
          rst_core_n = 1'b1;
          core_release_time = $realtime;
        end
      join
      #(100);
      // a write acknowledged before the release was done before the reset
      if (ack_time > core_release_time) begin
        expect_read(12'h003, 32'h77, "write pending across a core reset takes effect after it");
      end else begin
        expect_read(12'h003, {24'd0, DISC_KI_RESET, DISC_KP_RESET}, "write completed before a core reset is reset");
      end
    end
    $display("core reset: reg_ack seen high at most %0d clk_reg edges after rst_core_n fell", max_ack_edges_after_reset);
    check(max_ack_edges_after_reset <= 3, "reg_ack low from the fourth clk_reg edge of a core reset");

    // register port reset alone keeps the core registers
    write(12'h003, 32'h21);
    write(12'h001, 32'h1);
    for (int trial = 0; trial < 20; trial++) begin
      served = 0;
      fork
        begin
          @(posedge clk_reg);
          #1;
          reg_req = 1'b1;
          reg_we = 1'b1;
          reg_addr = 12'h005;
          reg_wdata = 32'(trial);
        end
        begin
          #($urandom_range(0, 400) * 1.0 + $urandom_range(0, 99) * 0.01);
          rst_reg_n = 1'b0;
          #(1.0);
          check(!reg_ack, "reg_ack low at once in a register-port reset");
          reg_req = 1'b0;
          #(200.0 + $urandom_range(0, 300));
          rst_reg_n = 1'b1;
        end
      join
      check(run == 1'b1 && disc_kp == 4'h1 && disc_ki == 4'h2, "core registers kept in a register-port reset");
      // the first access right after release
      access(1'b0, 12'h003, 32'h0, value);
      check(value == 32'h21, "first access after a register-port reset");
      #(200);
    end

    $display("tb_regs: %0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #(5_000_000);
    $display("tb_regs: time-out");
    $display("tb_regs: 0 passed, 1 failed");
    $finish;
  end

endmodule

// fmd_rds unit testbench: replays model stimulus and checks every burst's result
`timescale 1ns / 1ps

module tb_fmd_rds;

  localparam int MAX_BURSTS = 200000;
  localparam int OUTPUT_DELAY = 30;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic dp_clear = 1'b1;
  logic clear_active = 1'b0;
  logic [7:0] clear_addr = '0;
  logic in_valid = 1'b0;
  logic [15:0] in_mpx = '0;
  logic [15:0] in_seed_phase = '0;
  logic in_pilot_present = 1'b0;
  logic in_first = 1'b0;
  logic in_last = 1'b0;
  logic [5:0] in_station = '0;
  logic in_fresh = 1'b0;
  logic rds_valid;
  logic [5:0] rds_station;
  logic [15:0] rds_block;
  logic [2:0] rds_offset;
  logic sync_valid;
  logic [5:0] sync_station;
  logic sync_state;
  logic [63:0] bist_q;

  always #3.65 clk = ~clk;

  fmd_rds dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .clk_core(clk),
    .unit_clock_enable(1'b1),
    .dp_clear(dp_clear),
    .mem_hold(1'b0),
    .clear_active(clear_active),
    .clear_addr(clear_addr),
    .in_valid(in_valid),
    .in_mpx(in_mpx),
    .in_seed_phase(in_seed_phase),
    .in_pilot_present(in_pilot_present),
    .in_first(in_first),
    .in_last(in_last),
    .in_station(in_station),
    .in_fresh(in_fresh),
    .costas_gain(fmd_pkg::COSTAS_RESET),
    .timing_gain(fmd_pkg::TIMING_RESET),
    .rds_valid(rds_valid),
    .rds_station(rds_station),
    .rds_block(rds_block),
    .rds_offset(rds_offset),
    .sync_valid(sync_valid),
    .sync_station(sync_station),
    .sync_state(sync_state),
    .bist_bus({~rst_n, 80'd0}),
    .bist_q(bist_q)
  );

  logic [47:0] stimulus [MAX_BURSTS * 8];
  logic [27:0] expected [MAX_BURSTS];
  int bursts;
  string stimulus_file;
  string expected_file;

  // cycle counter and the cycle of each burst's last sample
  longint cycle = 0;
  longint last_cycle [MAX_BURSTS];
  int sent = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // result checks
  int checked = 0;
  int blocks = 0;
  int synced = 0;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("MISMATCH burst %0d: %s", checked, message);
    end
  endtask

  always @(posedge clk) begin
    if (in_valid && in_last) begin
      last_cycle[sent] = cycle;
      sent++;
    end
    if (rst_n && !dp_clear) begin
      if (rds_valid && !sync_valid) begin
        fail("rds_valid without sync_valid");
      end
      if (sync_valid) begin
        if (checked >= sent) begin
          fail("result with no burst pending");
        end else begin
          logic [27:0] want;
          want = expected[checked];
          if (cycle != last_cycle[checked] + OUTPUT_DELAY) begin
            fail($sformatf("result at %0d cycles after in_last", cycle - last_cycle[checked]));
          end
          if (sync_station != want[21:16] || sync_state != want[26]) begin
            fail($sformatf("sync station %0d state %0d, model %0d %0d", sync_station, sync_state, want[21:16], want[26]));
          end
          if (rds_valid != want[25]) begin
            fail($sformatf("rds_valid %0d, model %0d", rds_valid, want[25]));
          end else if (rds_valid && (rds_station != want[21:16] || rds_offset != want[24:22] || rds_block != want[15:0])) begin
            fail($sformatf("block %0d/%0d/%04h, model %0d/%0d/%04h", rds_station, rds_offset, rds_block, want[21:16], want[24:22], want[15:0]));
          end
          blocks += int'(rds_valid);
          synced += int'(sync_state);
          checked++;
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file) || !$value$plusargs("bursts=%d", bursts)) begin
      $fatal(1, "usage: +stimulus=FILE +expected=FILE +bursts=N");
    end
    if (bursts > MAX_BURSTS) begin
      $fatal(1, "too many bursts");
    end
    for (int index = 0; index < bursts; index++) begin
      expected[index] = 'x;
    end
    stimulus[bursts * 8 - 1] = 'x;
    $readmemh(stimulus_file, stimulus, 0, bursts * 8 - 1);
    $readmemh(expected_file, expected, 0, bursts - 1);
    if ($isunknown(stimulus[bursts * 8 - 1]) || $isunknown(expected[bursts - 1])) begin
      $fatal(1, "vector files shorter than %0d bursts", bursts);
    end

    // reset, then the clear sequence
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    for (int address = 0; address < 256; address++) begin
      clear_active <= 1'b1;
      clear_addr <= 8'(address);
      @(posedge clk);
    end
    clear_active <= 1'b0;
    repeat (4) @(posedge clk);
    dp_clear <= 1'b0;
    @(negedge clk);

    // samples, each after its gap in cycles
    for (int index = 0; index < bursts * 8; index++) begin
      logic [47:0] word;
      word = stimulus[index];
      in_valid <= 1'b0;
      repeat (int'(word[46:42]) - 1) @(negedge clk);
      in_valid <= 1'b1;
      in_mpx <= word[15:0];
      in_seed_phase <= word[31:16];
      in_station <= word[37:32];
      in_pilot_present <= word[38];
      in_first <= word[39];
      in_last <= word[40];
      in_fresh <= word[41];
      @(negedge clk);
    end
    in_valid <= 1'b0;
    repeat (100) @(posedge clk);

    $display("bursts %0d checked %0d blocks %0d bursts in sync %0d mismatches %0d", bursts, checked, blocks, synced, errors);
    if (errors != 0 || checked != bursts) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule

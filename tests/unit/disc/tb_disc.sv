// Unit bench for fmd_disc against the model's MPX
module tb_disc;

  localparam int STATIONS = 48;
  localparam int MAX_BURSTS = 64;
  localparam int WORDS = STATIONS * MAX_BURSTS * 8;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst_n;
  logic        dp_clear;
  logic        clear_active;
  logic [7:0]  clear_addr;
  logic        group_start;
  logic [2:0]  group;
  logic        sample_req;
  logic [2:0]  sample_slot;
  logic [2:0]  sample_age;
  logic [31:0] sample_data;
  logic [47:0] station_fresh;
  logic        fresh_clear;
  logic [5:0]  fresh_station;
  logic [3:0]  kp;
  logic [3:0]  ki;
  logic        mpx_valid;
  logic [15:0] mpx;
  logic        mpx_first;
  logic        mpx_last;
  logic [5:0]  mpx_station;
  logic        mpx_fresh;
  logic        burst_done;
  logic        burst_active;
  logic [63:0] bist_q;

  fmd_disc dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .clk_core(clk),
    .unit_clock_enable(1'b1),
    .dp_clear(dp_clear),
    .mem_hold(1'b0),
    .clear_active(clear_active),
    .clear_addr(clear_addr),
    .group_start(group_start),
    .group(group),
    .sample_req(sample_req),
    .sample_slot(sample_slot),
    .sample_age(sample_age),
    .sample_data(sample_data),
    .station_fresh(station_fresh),
    .fresh_clear(fresh_clear),
    .fresh_station(fresh_station),
    .kp(kp),
    .ki(ki),
    .mpx_valid(mpx_valid),
    .mpx(mpx),
    .mpx_first(mpx_first),
    .mpx_last(mpx_last),
    .mpx_station(mpx_station),
    .mpx_fresh(mpx_fresh),
    .burst_done(burst_done),
    .burst_active(burst_active),
    .bist_bus({~rst_n, 80'd0}),
    .bist_q(bist_q)
  );

  // case files
  logic [31:0] bin_words [WORDS];
  logic [15:0] expected [WORDS];
  logic        fresh_flags [STATIONS * MAX_BURSTS];
  int          bursts;
  int          first_group;
  int          clear_frame;
  string       dir;

  initial begin
    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "missing +dir");
    if (!$value$plusargs("bursts=%d", bursts)) $fatal(1, "missing +bursts");
    if (!$value$plusargs("kp=%d", kp)) $fatal(1, "missing +kp");
    if (!$value$plusargs("ki=%d", ki)) $fatal(1, "missing +ki");
    if (!$value$plusargs("group0=%d", first_group)) first_group = 0;
    if (!$value$plusargs("clear_frame=%d", clear_frame)) clear_frame = -1;
    if (bursts > MAX_BURSTS) $fatal(1, "too many bursts");
    $readmemh({dir, "/bins.hex"}, bin_words, 0, STATIONS * bursts * 8 - 1);
    $readmemh({dir, "/mpx.hex"}, expected, 0, STATIONS * bursts * 8 - 1);
    $readmemh({dir, "/fresh.hex"}, fresh_flags, 0, STATIONS * bursts - 1);
  end

  // group sequence, driven on the falling edge
  int  run_group;
  int  run_burst;
  int  group_runs [8];
  int  gaps [4] = '{342, 343, 328, 400};
  logic [47:0] fresh_set;

  initial begin
    rst_n = 1'b0;
    dp_clear = 1'b1;
    clear_active = 1'b0;
    clear_addr = 8'd0;
    group_start = 1'b0;
    group = 3'd0;
    fresh_set = '0;
    foreach (group_runs[g]) group_runs[g] = 0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;

    // zero the loop state
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      clear_active <= 1'b1;
      clear_addr <= 8'(a);
    end
    @(negedge clk);
    clear_active <= 1'b0;
    dp_clear <= 1'b0;
    repeat (10) @(negedge clk);

    for (int frame = 0; frame < 8 * bursts; frame++) begin
      int g;
      g = (first_group + frame) % 8;
      @(negedge clk);
      for (int s = 6 * g; s < 6 * g + 6; s++) begin
        fresh_set[s] <= fresh_flags[s * bursts + group_runs[g]];
      end
      @(negedge clk);
      fresh_set <= '0;
      repeat (2) @(negedge clk);
      group_start <= 1'b1;
      group <= 3'(g);
      run_group = g;
      run_burst = group_runs[g];
      group_runs[g]++;
      @(negedge clk);
      group_start <= 1'b0;
      if (frame == clear_frame) begin
        // clear sequence in the middle of the group's second burst
        repeat (100) @(negedge clk);
        dp_clear <= 1'b1;
        for (int a = 0; a < 256; a++) begin
          @(negedge clk);
          clear_active <= 1'b1;
          clear_addr <= 8'(a);
        end
        @(negedge clk);
        clear_active <= 1'b0;
        dp_clear <= 1'b0;
        repeat (20) @(negedge clk);
      end else begin
        repeat (gaps[frame % 4] - 5) @(negedge clk);
      end
    end
    repeat (400) @(negedge clk);
    finish_run();
  end

  always @(posedge clk) begin
    if (!rst_n || dp_clear) begin
      station_fresh <= '0;
    end else begin
      for (int s = 0; s < STATIONS; s++) begin
        if (fresh_set[s]) begin
          station_fresh[s] <= 1'b1;
        end else if (fresh_clear && fresh_station == 6'(s)) begin
          station_fresh[s] <= 1'b0;
        end
      end
    end
  end

  // sample port, three-cycle latency, garbage outside the data cycle
  logic       req_d1;
  logic       req_d2;
  logic [5:0] station_d1;
  logic [5:0] station_d2;
  logic [2:0] age_d1;
  logic [2:0] age_d2;
  int         sample_requests;

  always @(posedge clk) begin
    req_d1 <= sample_req;
    station_d1 <= 6'(6 * run_group) + 6'(sample_slot);
    age_d1 <= sample_age;
    req_d2 <= req_d1;
    station_d2 <= station_d1;
    age_d2 <= age_d1;
    if (req_d2) begin
      sample_data <= bin_words[(int'(station_d2) * bursts + run_burst) * 8 + int'(age_d2)];
    end else begin
      sample_data <= $urandom();
    end
    if (sample_req) begin
      sample_requests++;
    end
  end

  // MPX check
  int errors;
  int checked;
  int in_burst_index;
  int slot;
  int cycle;
  int last_valid;

  initial begin
    errors = 0;
    checked = 0;
    in_burst_index = 0;
    slot = 0;
    cycle = 0;
    last_valid = -100;
    sample_requests = 0;
  end

  task automatic report(string what);
    errors++;
    if (errors <= 10) $display("MISMATCH cycle %0d: %s", cycle, what);
  endtask

  // what a clear cuts off: the rest of the group that was running
  int group_outputs;
  int group_done;
  int group_active;
  int group_requests;
  int lost_outputs;
  int lost_bursts;
  int lost_active;
  int lost_requests;
  logic dp_clear_d;

  initial begin
    lost_outputs = 0;
    lost_bursts = 0;
    lost_active = 0;
    lost_requests = 0;
    group_outputs = 0;
    group_done = 0;
    group_active = 0;
    group_requests = 0;
    dp_clear_d = 1'b1;
  end

  always @(posedge clk) begin
    dp_clear_d <= dp_clear;
    if (group_start) begin
      group_outputs = 0;
      group_done = 0;
      group_active = 0;
      group_requests = 0;
    end
    if (mpx_valid) group_outputs++;
    if (burst_done) group_done++;
    if (burst_active) group_active++;
    if (sample_req) group_requests++;
    if (dp_clear && !dp_clear_d && rst_n) begin
      lost_outputs += 48 - group_outputs;
      lost_bursts += 6 - group_done;
      lost_active += 324 - group_active;
      lost_requests += 48 - group_requests;
      slot = 0;
      in_burst_index = 0;
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (mpx_valid) begin
      int s;
      int index;
      s = 6 * run_group + slot;
      index = (s * bursts + run_burst) * 8 + in_burst_index;
      if (cycle - last_valid < 6) report("mpx_valid closer than six cycles");
      last_valid = cycle;
      if (int'(mpx_station) != s) report($sformatf("station %0d, expected %0d", mpx_station, s));
      if (mpx !== expected[index]) begin
        report($sformatf("station %0d burst %0d sample %0d: mpx %0d, model %0d", s, run_burst,
                         in_burst_index, $signed(mpx), $signed(expected[index])));
      end
      if (mpx_first != (in_burst_index == 0)) report("mpx_first");
      if (mpx_last != (in_burst_index == 7)) report("mpx_last");
      if (mpx_fresh != fresh_flags[s * bursts + run_burst]) report("mpx_fresh");
      checked++;
      in_burst_index = (in_burst_index + 1) % 8;
      if (in_burst_index == 0) slot = (slot + 1) % 6;
    end
  end

  // burst timing: 324 cycles of burst_active per group, burst_done every 54th
  int active_run;
  int active_cycles;
  int bursts_done;
  int groups_seen;

  initial begin
    active_run = 0;
    active_cycles = 0;
    bursts_done = 0;
    groups_seen = 0;
  end

  always @(posedge clk) begin
    if (burst_active) begin
      active_run++;
      active_cycles++;
    end else if (active_run != 0) begin
      if (active_run != 324 && !dp_clear) report($sformatf("burst_active ran %0d cycles", active_run));
      groups_seen++;
      active_run = 0;
    end
    if (burst_done) begin
      bursts_done++;
      if (!burst_active || (active_run % 54) != 0) report("burst_done off the burst's last cycle");
    end
  end

  task automatic finish_run();
    int samples;
    samples = STATIONS * bursts * 8;
    if (checked != samples - lost_outputs) report($sformatf("%0d MPX samples, expected %0d", checked, samples - lost_outputs));
    if (bursts_done != STATIONS * bursts - lost_bursts) report($sformatf("%0d bursts done", bursts_done));
    if (active_cycles != 54 * STATIONS * bursts - lost_active) report("burst_active cycle count");
    if (sample_requests != samples - lost_requests) report($sformatf("%0d sample requests", sample_requests));
    if (clear_frame >= 0 && lost_outputs == 0) report("the clear cut off nothing");
    $display("disc bench: kp %0d ki %0d, %0d MPX samples checked, %0d bursts, %0d burst_active cycles, %0d errors",
             kp, ki, checked, bursts_done, active_cycles, errors);
    if (errors != 0) $fatal(1, "disc bench FAILED");
    $display("disc bench PASSED");
    $finish;
  endtask

endmodule

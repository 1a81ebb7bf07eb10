// Unit bench for fmd_stereo against the model: audio words, RDS feed and pilot status
module tb_stereo;

  localparam int STATIONS = 48;
  localparam int MAX_BURSTS = 1024;
  localparam int MAX_SAMPLES = STATIONS * MAX_BURSTS * 8;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst_n;
  logic        dp_clear;
  logic        clear_active;
  logic [7:0]  clear_addr;
  logic        mpx_valid;
  logic [15:0] mpx;
  logic        mpx_first;
  logic        mpx_last;
  logic [5:0]  mpx_station;
  logic        mpx_fresh;
  logic [47:0] station_deemph;
  logic [3:0]  kp;
  logic [3:0]  ki;
  logic [15:0] pilot_threshold;
  logic        audio_valid;
  logic [5:0]  audio_station;
  logic [15:0] audio_left;
  logic [15:0] audio_right;
  logic        rds_valid;
  logic [15:0] rds_mpx;
  logic [15:0] rds_seed_phase;
  logic        rds_pilot_present;
  logic        rds_first;
  logic        rds_last;
  logic [5:0]  rds_station;
  logic        rds_fresh;
  logic        pilot_valid;
  logic [5:0]  pilot_station;
  logic        pilot_present;
  logic [63:0] bist_q;

  fmd_stereo dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .clk_core(clk),
    .unit_clock_enable(1'b1),
    .dp_clear(dp_clear),
    .mem_hold(1'b0),
    .clear_active(clear_active),
    .clear_addr(clear_addr),
    .mpx_valid(mpx_valid),
    .mpx(mpx),
    .mpx_first(mpx_first),
    .mpx_last(mpx_last),
    .mpx_station(mpx_station),
    .mpx_fresh(mpx_fresh),
    .station_deemph(station_deemph),
    .kp(kp),
    .ki(ki),
    .pilot_threshold(pilot_threshold),
    .audio_valid(audio_valid),
    .audio_station(audio_station),
    .audio_left(audio_left),
    .audio_right(audio_right),
    .rds_valid(rds_valid),
    .rds_mpx(rds_mpx),
    .rds_seed_phase(rds_seed_phase),
    .rds_pilot_present(rds_pilot_present),
    .rds_first(rds_first),
    .rds_last(rds_last),
    .rds_station(rds_station),
    .rds_fresh(rds_fresh),
    .pilot_valid(pilot_valid),
    .pilot_station(pilot_station),
    .pilot_present(pilot_present),
    .bist_bus({~rst_n, 80'd0}),
    .bist_q(bist_q)
  );

  // case files
  logic [15:0] mpx_words [MAX_SAMPLES];
  logic [15:0] seed_words [MAX_SAMPLES];
  logic [31:0] audio_words [STATIONS * MAX_BURSTS];
  logic [3:0]  pilot_flags [STATIONS * MAX_BURSTS];
  logic [3:0]  fresh_flags [STATIONS * MAX_BURSTS];
  logic [3:0]  deemph_flags [STATIONS];
  int          bursts;
  int          tight;
  string       dir;

  // bookkeeping
  longint cycle = 0;
  int     errors = 0;
  int     audio_seen = 0;
  int     rds_seen = 0;
  int     pilot_seen = 0;
  int     burst_count [STATIONS];
  int     audio_count [STATIONS];
  int     pilot_count [STATIONS];
  longint sent_cycle [$];
  int     sent_station [$];
  int     sent_index [$];
  longint last_cycle [$];
  int     sample_slot = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic mismatch(input string what);
    errors++;
    if (errors <= 20) $display("MISMATCH cycle %0d: %s", cycle, what);
  endtask

  // RDS feed: every sample, in order, at most 6 cycles after it
  always @(posedge clk) begin
    if (mpx_valid) begin
      sent_cycle.push_back(cycle);
      sent_station.push_back(int'(mpx_station));
      sent_index.push_back(burst_count[mpx_station] * 8 + sample_slot);
    end
    if (rds_valid) begin
      if (sent_cycle.size() == 0) begin
        mismatch("rds_valid without a sample");
      end else begin
        automatic longint sent = sent_cycle.pop_front();
        automatic int station = sent_station.pop_front();
        automatic int index = sent_index.pop_front();
        automatic int word = station * bursts * 8 + index;
        automatic int burst = index / 8;
        if (cycle - sent > 6) mismatch($sformatf("rds_valid %0d cycles after the sample", cycle - sent));
        if (rds_station !== 6'(station)) mismatch($sformatf("rds_station %0d, expected %0d", rds_station, station));
        if (rds_mpx !== mpx_words[word]) mismatch($sformatf("rds_mpx station %0d sample %0d", station, index));
        if (rds_seed_phase !== seed_words[word]) begin
          mismatch($sformatf("rds_seed_phase station %0d sample %0d: %04x, expected %04x",
                             station, index, rds_seed_phase, seed_words[word]));
        end
        if (rds_pilot_present !== pilot_flags[station * bursts + burst][0]) begin
          mismatch($sformatf("rds_pilot_present station %0d sample %0d", station, index));
        end
        if (rds_first !== (index % 8 == 0) || rds_last !== (index % 8 == 7)) mismatch("rds_first or rds_last");
        if (rds_fresh !== fresh_flags[station * bursts + burst][0]) mismatch("rds_fresh");
        rds_seen++;
      end
    end
  end

  // audio and pilot status, one each per burst
  always @(posedge clk) begin
    if (mpx_valid && mpx_last) last_cycle.push_back(cycle);
    if (audio_valid) begin
      automatic int station = int'(audio_station);
      automatic int burst = audio_count[station];
      automatic logic [31:0] expected = audio_words[station * bursts + burst];
      if (last_cycle.size() == 0) begin
        mismatch("audio_valid without a burst");
      end else begin
        automatic longint last = last_cycle.pop_front();
        if (cycle - last < 1 || cycle - last > 20) mismatch($sformatf("audio_valid %0d cycles after mpx_last", cycle - last));
      end
      if ({audio_left, audio_right} !== expected) begin
        mismatch($sformatf("audio station %0d burst %0d: %04x %04x, expected %04x %04x", station, burst,
                           audio_left, audio_right, expected[31:16], expected[15:0]));
      end
      audio_count[station]++;
      audio_seen++;
    end
    if (pilot_valid) begin
      automatic int station = int'(pilot_station);
      automatic int burst = pilot_count[station];
      if (pilot_present !== pilot_flags[station * bursts + burst][0]) begin
        mismatch($sformatf("pilot_present station %0d burst %0d: %0d", station, burst, pilot_present));
      end
      pilot_count[station]++;
      pilot_seen++;
    end
  end

  // sample source: bursts in station order, spacing of 6 cycles or more
  // Inputs change at the falling edge. Verilator runs the assignments of an initial block as
  // blocking ones, and a value set at the rising edge would reach the flops in the same edge but
  // the clock gates' latches only in the next.

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic send_burst(input int station);
    automatic int burst = burst_count[station];
    for (int i = 0; i < 8; i++) begin
      mpx_valid <= 1'b1;
      mpx <= mpx_words[(station * bursts + burst) * 8 + i];
      mpx_first <= (i == 0);
      mpx_last <= (i == 7);
      mpx_station <= 6'(station);
      mpx_fresh <= fresh_flags[station * bursts + burst][0];
      sample_slot = i;
      @(negedge clk);
      mpx_valid <= 1'b0;
      idle(tight ? 5 : 5 + int'($urandom_range(0, 3)));
    end
    burst_count[station]++;
  endtask

  initial begin
    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "missing +dir");
    if (!$value$plusargs("bursts=%d", bursts)) $fatal(1, "missing +bursts");
    if (!$value$plusargs("kp=%d", kp)) $fatal(1, "missing +kp");
    if (!$value$plusargs("ki=%d", ki)) $fatal(1, "missing +ki");
    if (!$value$plusargs("threshold=%d", pilot_threshold)) $fatal(1, "missing +threshold");
    if (!$value$plusargs("tight=%d", tight)) tight = 0;
    if (bursts > MAX_BURSTS) $fatal(1, "too many bursts");
    $readmemh({dir, "/mpx.hex"}, mpx_words, 0, STATIONS * bursts * 8 - 1);
    $readmemh({dir, "/seed.hex"}, seed_words, 0, STATIONS * bursts * 8 - 1);
    $readmemh({dir, "/audio.hex"}, audio_words, 0, STATIONS * bursts - 1);
    $readmemh({dir, "/pilot.hex"}, pilot_flags, 0, STATIONS * bursts - 1);
    $readmemh({dir, "/fresh.hex"}, fresh_flags, 0, STATIONS * bursts - 1);
    $readmemh({dir, "/deemph.hex"}, deemph_flags, 0, STATIONS - 1);
    for (int s = 0; s < STATIONS; s++) begin
      station_deemph[s] = deemph_flags[s][0];
      burst_count[s] = 0;
      audio_count[s] = 0;
      pilot_count[s] = 0;
    end

    // reset, then the clear sequence, with dp_clear high only while clearing as in the top level
    rst_n = 1'b0;
    dp_clear = 1'b0;
    clear_active = 1'b0;
    clear_addr = '0;
    mpx_valid = 1'b0;
    mpx = '0;
    mpx_first = 1'b0;
    mpx_last = 1'b0;
    mpx_station = '0;
    mpx_fresh = 1'b0;
    idle(4);
    rst_n <= 1'b1;
    idle(2);
    for (int a = 0; a < 256; a++) begin
      clear_active <= 1'b1;
      dp_clear <= 1'b1;
      clear_addr <= 8'(a);
      @(negedge clk);
    end
    clear_active <= 1'b0;
    dp_clear <= 1'b0;
    idle(3);
    if (audio_seen + rds_seen + pilot_seen != 0) mismatch("output during reset or clear");

    // frames: group g = frame mod 8 runs stations 6g..6g+5
    for (int frame = 0; frame < 8 * bursts; frame++) begin
      for (int s = 6 * (frame % 8); s < 6 * (frame % 8) + 6; s++) begin
        send_burst(s);
        if (!tight) idle(int'($urandom_range(0, 6)));
      end
      if (!tight) idle(int'($urandom_range(0, 20)));
    end
    idle(40);

    if (rds_seen != STATIONS * bursts * 8) mismatch($sformatf("%0d RDS samples, expected %0d", rds_seen, STATIONS * bursts * 8));
    if (audio_seen != STATIONS * bursts) mismatch($sformatf("%0d audio words, expected %0d", audio_seen, STATIONS * bursts));
    if (pilot_seen != STATIONS * bursts) mismatch($sformatf("%0d pilot reports, expected %0d", pilot_seen, STATIONS * bursts));
    $display("stereo bench %s: %0d audio words, %0d RDS samples, %0d pilot reports, %0d cycles, %0d mismatches",
             dir, audio_seen, rds_seen, pilot_seen, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #2000000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

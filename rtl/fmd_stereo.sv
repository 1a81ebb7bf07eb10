// Stereo decoder, time-shared over the stations in step with the discriminator's bursts.
// Each MPX sample runs through the pilot loop and the two decimators, and is passed on to
// the RDS decoder with the tripled pilot phase. A burst ends with one audio word, matrixed
// and de-emphasised. The next station's state is read during the current burst and the
// finished station's state is written back after its burst.
module fmd_stereo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clk_core,
  input  logic        unit_clock_enable,
  input  logic        dp_clear,
  input  logic        mem_hold,
  input  logic        clear_active,
  input  logic [7:0]  clear_addr,
  input  logic        mpx_valid,
  input  logic [15:0] mpx,
  input  logic        mpx_first,
  input  logic        mpx_last,
  input  logic [5:0]  mpx_station,
  input  logic        mpx_fresh,
  input  logic [47:0] station_deemph,
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,
  input  logic [15:0] pilot_threshold,
  output logic        audio_valid,
  output logic [5:0]  audio_station,
  output logic [15:0] audio_left,
  output logic [15:0] audio_right,
  output logic        rds_valid,
  output logic [15:0] rds_mpx,
  output logic [15:0] rds_seed_phase,
  output logic        rds_pilot_present,
  output logic        rds_first,
  output logic        rds_last,
  output logic [5:0]  rds_station,
  output logic        rds_fresh,
  output logic        pilot_valid,
  output logic [5:0]  pilot_station,
  output logic        pilot_present,
  input  logic [fmd_pkg::BIST_BUS_BITS-1:0] bist_bus,
  output logic [63:0] bist_q
);

  // input register
  logic        in_valid;
  logic [15:0] in_mpx;
  logic        in_first;
  logic        in_last;
  logic [5:0]  in_station;
  logic        in_fresh;
  logic [2:0]  in_index;

  logic [2:0] mpx_index;
  assign mpx_index = mpx_first ? 3'd0 : in_index + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (dp_clear) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= mpx_valid;
    end
  end

  logic input_load;
  logic gclk_input;
  assign input_load = mpx_valid | dp_clear;
  fmd_clock_gate u_gate_input (.clk(clk_core), .enable(unit_clock_enable & (input_load | ~rst_n)), .test_mode(test_mode), .gclk(gclk_input));

  always_ff @(posedge gclk_input or negedge rst_n) begin
    if (!rst_n) begin
      in_mpx <= '0;
      in_first <= 1'b0;
      in_last <= 1'b0;
      in_station <= '0;
      in_fresh <= 1'b0;
      in_index <= '0;
    end else if (dp_clear) begin
      in_mpx <= '0;
      in_first <= 1'b0;
      in_last <= 1'b0;
      in_station <= '0;
      in_fresh <= 1'b0;
      in_index <= '0;
    end else begin
      in_mpx <= mpx;
      in_first <= mpx_first;
      in_last <= mpx_last;
      in_station <= mpx_station;
      in_fresh <= mpx_fresh;
      in_index <= mpx_index;
    end
  end

  // sample slots and burst events
  logic        first_in;
  logic        last_in;
  logic [6:0]  slot;
  logic [11:0] first_pipe;
  logic [12:0] last_pipe;
  assign first_in = in_valid && in_first;
  assign last_in = in_valid && in_last;
  assign slot[0] = in_valid;
  assign first_pipe[0] = first_in;
  assign last_pipe[0] = last_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot[6:1] <= '0;
      first_pipe[11:1] <= '0;
      last_pipe[12:1] <= '0;
    end else if (dp_clear) begin
      slot[6:1] <= '0;
      first_pipe[11:1] <= '0;
      last_pipe[12:1] <= '0;
    end else begin
      slot[6:1] <= slot[5:0];
      first_pipe[11:1] <= first_pipe[10:0];
      last_pipe[12:1] <= last_pipe[11:0];
    end
  end

  // stations: current burst, the one predicted next, and the one being written back
  logic [5:0] current_station;
  logic [5:0] next_station;
  logic [5:0] done_station;
  logic       done_pilot;
  logic       done_deemph;
  logic       burst_fresh;
  logic [63:0] deemph_flags;
  assign deemph_flags = {16'd0, station_deemph};

  logic pilot_locked;

  // The station registers change only with a clear or a first or last sample, and the SRAM
  // bases below follow them a cycle later, so their gate stays open for that cycle too.
  logic station_change;
  logic station_changed;
  logic station_load;
  logic gclk_station;
  assign station_change = dp_clear | first_in | last_in;
  assign station_load = station_change | station_changed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      station_changed <= 1'b1;
    end else begin
      station_changed <= station_change;
    end
  end

  fmd_clock_gate u_gate_station (.clk(clk_core), .enable(unit_clock_enable & (station_load | ~rst_n)), .test_mode(test_mode), .gclk(gclk_station));

  always_ff @(posedge gclk_station or negedge rst_n) begin
    if (!rst_n) begin
      current_station <= '0;
      next_station <= '0;
      done_station <= '0;
      done_pilot <= 1'b0;
      done_deemph <= 1'b0;
      burst_fresh <= 1'b0;
    end else if (dp_clear) begin
      current_station <= '0;
      next_station <= '0;
      done_station <= '0;
      done_pilot <= 1'b0;
      done_deemph <= 1'b0;
      burst_fresh <= 1'b0;
    end else begin
      if (first_in) begin
        current_station <= in_station;
        next_station <= (in_station == 6'd47) ? 6'd0 : in_station + 6'd1;
        burst_fresh <= in_fresh;
      end
      if (last_in) begin
        done_station <= in_station;
        done_pilot <= pilot_locked;
        done_deemph <= deemph_flags[in_station];
      end
    end
  end

  // The next station's state is read during this burst, so bursts must come in station order.
  assert property (@(posedge clk) disable iff (dp_clear) mpx_valid && mpx_first |-> mpx_station == next_station);
  assert property (@(posedge clk) disable iff (dp_clear)
                   mpx_valid |-> !$past(mpx_valid, 1) && !$past(mpx_valid, 2) && !$past(mpx_valid, 3)
                                 && !$past(mpx_valid, 4) && !$past(mpx_valid, 5));

  // SRAM read data
  logic [63:0] loop_rdata;
  logic [63:0] plus_rdata;
  logic [63:0] minus_rdata;

  // pilot loop
  logic [63:0] loop_store;
  logic [15:0] demod_next;
  logic [15:0] demod;

  fmd_stereo_pilot u_pilot (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .clk_core(clk_core),
    .unit_clock_enable(unit_clock_enable),
    .dp_clear(dp_clear),
    .mpx_valid(mpx_valid),
    .mpx_first(mpx_first),
    .mpx_fresh(mpx_fresh),
    .sample(in_mpx),
    .slot(slot),
    .start_fresh(first_in && in_fresh),
    .first_slot3(first_pipe[3]),
    .last_slot(last_pipe[6:4]),
    .kp(kp),
    .ki(ki),
    .threshold(pilot_threshold),
    .load_word(loop_rdata),
    .store_word(loop_store),
    .seed(rds_seed_phase),
    .seed_present(rds_pilot_present),
    .present(pilot_locked),
    .demod_next(demod_next),
    .demod(demod)
  );

  // decimators
  logic [63:0] plus_store;
  logic [63:0] minus_store;
  logic signed [28:0] sum_plus;
  logic signed [28:0] sum_minus;

  fmd_stereo_decimator u_decimator (
    .clk(clk),
    .rst_n(rst_n),
    .dp_clear(dp_clear),
    .mpx_valid(mpx_valid),
    .mpx(mpx),
    .mpx_index(mpx_index),
    .sample(in_mpx),
    .demod_next(demod_next),
    .demod(demod),
    .index(in_index),
    .slot(slot),
    .restart(first_in && in_fresh),
    .swap(last_pipe[6]),
    .load_plus(plus_rdata),
    .load_minus(minus_rdata),
    .store_plus(plus_store),
    .store_minus(minus_store),
    .sum_plus(sum_plus),
    .sum_minus(sum_minus)
  );

  // matrix and de-emphasis
  logic [22:0] deemph_left;
  logic [22:0] deemph_right;

  fmd_stereo_audio u_audio (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .clk_core(clk_core),
    .unit_clock_enable(unit_clock_enable),
    .dp_clear(dp_clear),
    .finish(last_pipe[6]),
    .sum_plus(sum_plus),
    .sum_minus(sum_minus),
    .stereo(done_pilot),
    .deemph75(done_deemph),
    .state_load(first_pipe[11] && !burst_fresh),
    .state_clear(first_pipe[11] && burst_fresh),
    .load_left(plus_rdata[22:0]),
    .load_right(minus_rdata[22:0]),
    .state_left(deemph_left),
    .state_right(deemph_right),
    .audio_valid(audio_valid),
    .audio_left(audio_left),
    .audio_right(audio_right)
  );

  assign audio_station = done_station;
  assign pilot_valid = audio_valid;
  assign pilot_station = done_station;
  assign pilot_present = done_pilot;

  // RDS feed straight from the input register, with the seed registered beside it
  assign rds_valid = in_valid;
  assign rds_mpx = in_mpx;
  assign rds_first = in_first;
  assign rds_last = in_last;
  assign rds_station = in_station;
  assign rds_fresh = in_fresh;

  // SRAM schedule, relative to the burst's first sample (f) and last sample (l):
  //   f+8  read word 4 of this station (de-emphasis state)
  //   f+9  read word 0 of the next station and its loop word; held until l+6
  //   l+6  write the finished station's loop word and word 0
  //   l+12 write the finished station's word 4
  logic [7:0] current_base;
  logic [7:0] next_base;
  logic [7:0] done_base;
  logic [7:0] done_base4;

  always_ff @(posedge gclk_station) begin
    current_base <= {current_station, 2'b00} + {2'b00, current_station} + 8'd4;
    next_base <= {next_station, 2'b00} + {2'b00, next_station};
    done_base <= {done_station, 2'b00} + {2'b00, done_station};
    done_base4 <= {done_station, 2'b00} + {2'b00, done_station} + 8'd4;
  end

  logic        loop_req;
  logic        loop_we;
  logic [5:0]  loop_addr;
  logic [63:0] loop_wdata;
  logic        dec_req;
  logic        dec_we;
  logic [7:0]  dec_addr;
  logic [63:0] plus_wdata;
  logic [63:0] minus_wdata;

  always_comb begin
    loop_req = 1'b0;
    loop_we = 1'b0;
    loop_addr = next_station;
    loop_wdata = loop_store;
    dec_req = 1'b0;
    dec_we = 1'b0;
    dec_addr = next_base;
    plus_wdata = plus_store;
    minus_wdata = minus_store;
    if (clear_active) begin
      loop_req = (clear_addr[7:6] == 2'b00);
      loop_we = 1'b1;
      loop_addr = clear_addr[5:0];
      dec_req = 1'b1;
      dec_we = 1'b1;
      dec_addr = clear_addr;
    end else if (last_pipe[6]) begin
      loop_req = 1'b1;
      loop_we = 1'b1;
      loop_addr = done_station;
      dec_req = 1'b1;
      dec_we = 1'b1;
      dec_addr = done_base;
    end else if (last_pipe[12]) begin
      dec_req = 1'b1;
      dec_we = 1'b1;
      dec_addr = done_base4;
      plus_wdata = {41'd0, deemph_left};
      minus_wdata = {41'd0, deemph_right};
    end else if (first_pipe[8]) begin
      dec_req = 1'b1;
      dec_addr = current_base;
    end else if (first_pipe[9]) begin
      loop_req = 1'b1;
      dec_req = 1'b1;
    end
  end

  // The clear writes the store words as they are, which dp_clear holds at zero.
  assert property (@(posedge clk) clear_active |-> dp_clear);

  // state memories
  logic [63:0] bist_q_loop1;
  fmd_sram_1p #(.WORDS(64), .BITS(64), .ID(fmd_pkg::ID_LOOP1)) u_loop1 (
    .clk(clk), .mem_hold(mem_hold), .test_mode(test_mode), .clk_core(clk_core), .unit_clock_enable(unit_clock_enable), .req(loop_req), .we(loop_we), .addr(loop_addr),
    .wdata(loop_wdata), .rdata(loop_rdata), .bist_bus(bist_bus), .bist_q(bist_q_loop1)
  );

  logic [63:0] bist_q_dec0;
  fmd_sram_1p #(.WORDS(256), .BITS(64), .ID(fmd_pkg::ID_DEC0)) u_dec0 (
    .clk(clk), .mem_hold(mem_hold), .test_mode(test_mode), .clk_core(clk_core), .unit_clock_enable(unit_clock_enable), .req(dec_req), .we(dec_we), .addr(dec_addr),
    .wdata(plus_wdata), .rdata(plus_rdata), .bist_bus(bist_bus), .bist_q(bist_q_dec0)
  );

  logic [63:0] bist_q_dec1;
  fmd_sram_1p #(.WORDS(256), .BITS(64), .ID(fmd_pkg::ID_DEC1)) u_dec1 (
    .clk(clk), .mem_hold(mem_hold), .test_mode(test_mode), .clk_core(clk_core), .unit_clock_enable(unit_clock_enable), .req(dec_req), .we(dec_we), .addr(dec_addr),
    .wdata(minus_wdata), .rdata(minus_rdata), .bist_bus(bist_bus), .bist_q(bist_q_dec1)
  );

  assign bist_q = bist_q_loop1 | bist_q_dec0 | bist_q_dec1;

endmodule

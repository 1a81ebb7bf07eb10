// fmd: 48-station FM demodulator bank
module fmd #(
  parameter int TAPS = 4
) (
  // clocks and resets
  input  logic        clk_core,
  input  logic        clk_fe,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_fe_n,
  input  logic        rst_reg_n,

  // front end
  input  logic        fe_valid,
  input  logic [13:0] fe_i,
  input  logic [13:0] fe_q,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // output stream
  output logic        out_valid,
  input  logic        out_ready,
  output logic [39:0] out_data,

  // memory test
  input  logic        bist_en,
  input  logic [3:0]  bist_sel,
  input  logic        bist_port,
  input  logic [7:0]  bist_addr,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [63:0] bist_wdata,
  output logic [63:0] bist_rdata,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import fmd_pkg::*;

  // core reset
  logic rst_core_sync_n;

  fmd_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_core_sync_n)
  );

  // set in cycles that follow an edge of the unit clocks
  logic gated_tick;

  // memory control
  logic [BIST_BUS_BITS-1:0] bist_bus;
  logic [63:0] bist_q_chan;
  logic [63:0] bist_q_demod;
  logic mem_hold;
  logic bist_active;
  logic run_clear;
  logic clear_active;
  logic [7:0] clear_addr;

  fmd_bist u_bist (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .test_mode(test_mode),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_port(bist_port),
    .bist_addr(bist_addr),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_wdata(bist_wdata),
    .bist_rdata(bist_rdata),
    .bist_bus(bist_bus),
    .bist_q(bist_q_chan | bist_q_demod),
    .mem_hold(mem_hold),
    .bist_active(bist_active),
    .run_clear(run_clear),
    .clear_active(clear_active),
    .clear_addr(clear_addr)
  );

  // register file
  logic run;
  logic [48*6-1:0] station_bin;
  logic [47:0] station_enable;
  logic [47:0] station_deemph;
  logic [47:0] station_fresh;
  logic [3:0] disc_kp;
  logic [3:0] disc_ki;
  logic [3:0] pilot_kp;
  logic [3:0] pilot_ki;
  logic [15:0] pilot_threshold;
  logic [3:0] costas_gain;
  logic [3:0] timing_gain;
  logic coef_req;
  logic coef_we;
  logic [7:0] coef_index;
  logic [15:0] coef_wdata;
  logic coef_ack;
  logic [15:0] coef_rdata;
  logic block_done;
  logic fresh_clear;
  logic [5:0] fresh_station;
  logic burst_done;
  logic burst_active;
  logic drop;
  logic pilot_valid;
  logic [5:0] pilot_station;
  logic pilot_present;
  logic sync_valid;
  logic [5:0] sync_station;
  logic sync_state;

  fmd_regs #(.TAPS(TAPS)) u_regs (
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_core_sync_n(rst_core_sync_n),
    .test_mode(test_mode),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .run(run),
    .run_clear(run_clear),
    .clear_active(clear_active),
    .bist_active(bist_active),
    .station_bin(station_bin),
    .station_enable(station_enable),
    .station_deemph(station_deemph),
    .station_fresh(station_fresh),
    .fresh_clear(fresh_clear & gated_tick),
    .fresh_station(fresh_station),
    .disc_kp(disc_kp),
    .disc_ki(disc_ki),
    .pilot_kp(pilot_kp),
    .pilot_ki(pilot_ki),
    .pilot_threshold(pilot_threshold),
    .costas_gain(costas_gain),
    .timing_gain(timing_gain),
    .coef_req(coef_req),
    .coef_we(coef_we),
    .coef_index(coef_index),
    .coef_wdata(coef_wdata),
    .coef_ack(coef_ack & gated_tick),
    .coef_rdata(coef_rdata),
    .block_done(block_done & gated_tick),
    .burst_done(burst_done & gated_tick),
    .burst_active(burst_active & gated_tick),
    .drop(drop),
    .pilot_valid(pilot_valid & gated_tick),
    .pilot_station(pilot_station),
    .pilot_present(pilot_present),
    .sync_valid(sync_valid & gated_tick),
    .sync_station(sync_station),
    .sync_state(sync_state)
  );

  // unit clocks, open while running, clearing, under memory test or serving a coefficient access.
  // They also run through a core reset, so that every wrapper sees BIST_EN fall well before the
  // clear sequence when the reset ends a memory test.
  logic dp_clear;
  logic running;
  logic unit_clock_enable;
  logic gclk_chan;
  logic gclk_demod;

  assign dp_clear = clear_active | bist_active;
  assign running = run & ~dp_clear;
  assign unit_clock_enable = run | dp_clear | coef_req | ~rst_core_sync_n;

  // A closed gate freezes the units' one-cycle pulses, which the ungated register file and
  // output stream would otherwise take again in every cycle of a pause. Those pulses are
  // therefore taken only in cycles that follow an edge of the unit clocks.
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      gated_tick <= 1'b0;
    end else begin
      gated_tick <= unit_clock_enable | test_mode;
    end
  end

  // The register groups inside the units have clock gates of their own. Those take clk_core and
  // the unit enable together with their own enable, so that a gated register is one gate deep.
  fmd_clock_gate u_gate_chan (
    .clk(clk_core),
    .enable(unit_clock_enable),
    .test_mode(test_mode),
    .gclk(gclk_chan)
  );

  fmd_clock_gate u_gate_demod (
    .clk(clk_core),
    .enable(unit_clock_enable),
    .test_mode(test_mode),
    .gclk(gclk_demod)
  );

  // sample FIFO
  logic fifo_valid;
  logic [27:0] fifo_data;
  logic fifo_pop;

  fmd_fe_fifo u_fifo (
    .clk_fe(clk_fe),
    .rst_fe_n(rst_fe_n),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_core_sync_n(rst_core_sync_n),
    .test_mode(test_mode),
    .fe_valid(fe_valid),
    .fe_i(fe_i),
    .fe_q(fe_q),
    .discard(~running),
    .rd_valid(fifo_valid),
    .rd_data(fifo_data),
    .rd_pop(fifo_pop)
  );

  // channelizer
  logic path_valid;
  logic [5:0] path_index;
  logic [31:0] path_re;
  logic [31:0] path_im;
  logic frame_done;
  logic bin_valid;
  logic [5:0] bin_index;
  logic [15:0] bin_re;
  logic [15:0] bin_im;
  logic [63:0] bist_q_poly;
  logic [63:0] bist_q_xform;
  logic [63:0] bist_q_binbuf;

  fmd_polyphase #(.TAPS(TAPS)) u_poly (
    .clk(gclk_chan),
    .rst_n(rst_core_sync_n),
    .test_mode(test_mode),
    .clk_core(clk_core),
    .unit_clock_enable(unit_clock_enable),
    .dp_clear(dp_clear),
    .mem_hold(mem_hold),
    .running(running),
    .clear_active(clear_active),
    .clear_addr(clear_addr),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_pop(fifo_pop),
    .coef_req(coef_req),
    .coef_we(coef_we),
    .coef_index(coef_index),
    .coef_wdata(coef_wdata),
    .coef_ack(coef_ack),
    .coef_rdata(coef_rdata),
    .path_valid(path_valid),
    .path_index(path_index),
    .path_re(path_re),
    .path_im(path_im),
    .frame_done(frame_done),
    .bist_bus(bist_bus),
    .bist_q(bist_q_poly)
  );

  fmd_xform u_xform (
    .clk(gclk_chan),
    .rst_n(rst_core_sync_n),
    .test_mode(test_mode),
    .clk_core(clk_core),
    .unit_clock_enable(unit_clock_enable),
    .dp_clear(dp_clear),
    .mem_hold(mem_hold),
    .path_valid(path_valid),
    .path_index(path_index),
    .path_re(path_re),
    .path_im(path_im),
    .frame_done(frame_done),
    .bin_valid(bin_valid),
    .bin_index(bin_index),
    .bin_re(bin_re),
    .bin_im(bin_im),
    .block_done(block_done),
    .bist_bus(bist_bus),
    .bist_q(bist_q_xform)
  );

  // bin buffer and station schedule
  logic group_start;
  logic [2:0] group;
  logic sample_req;
  logic [2:0] sample_slot;
  logic [2:0] sample_age;
  logic [31:0] sample_data;

  fmd_binbuf u_binbuf (
    .clk(gclk_chan),
    .rst_n(rst_core_sync_n),
    .test_mode(test_mode),
    .clk_core(clk_core),
    .unit_clock_enable(unit_clock_enable),
    .dp_clear(dp_clear),
    .mem_hold(mem_hold),
    .clear_active(clear_active),
    .clear_addr(clear_addr),
    .bin_valid(bin_valid),
    .bin_index(bin_index),
    .bin_re(bin_re),
    .bin_im(bin_im),
    .block_done(block_done),
    .station_bin(station_bin),
    .group_start(group_start),
    .group(group),
    .sample_req(sample_req),
    .sample_slot(sample_slot),
    .sample_age(sample_age),
    .sample_data(sample_data),
    .bist_bus(bist_bus),
    .bist_q(bist_q_binbuf)
  );

  assign bist_q_chan = bist_q_poly | bist_q_xform | bist_q_binbuf;

  // discriminator
  logic mpx_valid;
  logic [15:0] mpx;
  logic mpx_first;
  logic mpx_last;
  logic [5:0] mpx_station;
  logic mpx_fresh;
  logic [63:0] bist_q_disc;

  fmd_disc u_disc (
    .clk(gclk_demod),
    .rst_n(rst_core_sync_n),
    .test_mode(test_mode),
    .clk_core(clk_core),
    .unit_clock_enable(unit_clock_enable),
    .dp_clear(dp_clear),
    .mem_hold(mem_hold),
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
    .kp(disc_kp),
    .ki(disc_ki),
    .mpx_valid(mpx_valid),
    .mpx(mpx),
    .mpx_first(mpx_first),
    .mpx_last(mpx_last),
    .mpx_station(mpx_station),
    .mpx_fresh(mpx_fresh),
    .burst_done(burst_done),
    .burst_active(burst_active),
    .bist_bus(bist_bus),
    .bist_q(bist_q_disc)
  );

  // stereo decoder
  logic audio_valid;
  logic [5:0] audio_station;
  logic [15:0] audio_left;
  logic [15:0] audio_right;
  logic rds_in_valid;
  logic [15:0] rds_in_mpx;
  logic [15:0] rds_seed_phase;
  logic rds_pilot_present;
  logic rds_in_first;
  logic rds_in_last;
  logic [5:0] rds_in_station;
  logic rds_in_fresh;
  logic [63:0] bist_q_stereo;

  fmd_stereo u_stereo (
    .clk(gclk_demod),
    .rst_n(rst_core_sync_n),
    .test_mode(test_mode),
    .clk_core(clk_core),
    .unit_clock_enable(unit_clock_enable),
    .dp_clear(dp_clear),
    .mem_hold(mem_hold),
    .clear_active(clear_active),
    .clear_addr(clear_addr),
    .mpx_valid(mpx_valid),
    .mpx(mpx),
    .mpx_first(mpx_first),
    .mpx_last(mpx_last),
    .mpx_station(mpx_station),
    .mpx_fresh(mpx_fresh),
    .station_deemph(station_deemph),
    .kp(pilot_kp),
    .ki(pilot_ki),
    .pilot_threshold(pilot_threshold),
    .audio_valid(audio_valid),
    .audio_station(audio_station),
    .audio_left(audio_left),
    .audio_right(audio_right),
    .rds_valid(rds_in_valid),
    .rds_mpx(rds_in_mpx),
    .rds_seed_phase(rds_seed_phase),
    .rds_pilot_present(rds_pilot_present),
    .rds_first(rds_in_first),
    .rds_last(rds_in_last),
    .rds_station(rds_in_station),
    .rds_fresh(rds_in_fresh),
    .pilot_valid(pilot_valid),
    .pilot_station(pilot_station),
    .pilot_present(pilot_present),
    .bist_bus(bist_bus),
    .bist_q(bist_q_stereo)
  );

  // RDS decoder
  logic rds_valid;
  logic [5:0] rds_station;
  logic [15:0] rds_block;
  logic [2:0] rds_offset;
  logic [63:0] bist_q_rds;

  fmd_rds u_rds (
    .clk(gclk_demod),
    .rst_n(rst_core_sync_n),
    .test_mode(test_mode),
    .clk_core(clk_core),
    .unit_clock_enable(unit_clock_enable),
    .dp_clear(dp_clear),
    .mem_hold(mem_hold),
    .clear_active(clear_active),
    .clear_addr(clear_addr),
    .in_valid(rds_in_valid),
    .in_mpx(rds_in_mpx),
    .in_seed_phase(rds_seed_phase),
    .in_pilot_present(rds_pilot_present),
    .in_first(rds_in_first),
    .in_last(rds_in_last),
    .in_station(rds_in_station),
    .in_fresh(rds_in_fresh),
    .costas_gain(costas_gain),
    .timing_gain(timing_gain),
    .rds_valid(rds_valid),
    .rds_station(rds_station),
    .rds_block(rds_block),
    .rds_offset(rds_offset),
    .sync_valid(sync_valid),
    .sync_station(sync_station),
    .sync_state(sync_state),
    .bist_bus(bist_bus),
    .bist_q(bist_q_rds)
  );

  assign bist_q_demod = bist_q_disc | bist_q_stereo | bist_q_rds;

  // output stream
  fmd_out u_out (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .test_mode(test_mode),
    .flush(bist_active),
    .station_enable(station_enable),
    .audio_valid(audio_valid & gated_tick),
    .audio_station(audio_station),
    .audio_left(audio_left),
    .audio_right(audio_right),
    .rds_valid(rds_valid & gated_tick),
    .rds_station(rds_station),
    .rds_block(rds_block),
    .rds_offset(rds_offset),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .drop(drop)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule

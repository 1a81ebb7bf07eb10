// FM discriminator: one phase-locked loop time-shared over the 48 stations.
// On group_start we run six bursts back to back, one per station of the group.
// A burst loads the station's loop state, takes its eight samples through the
// loop at one sample every six cycles, and writes the state back, 54 cycles in all.
// The loop itself sits in u_loop, and its state lives in u_loop0 between bursts.
module fmd_disc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clk_core,
  input  logic        unit_clock_enable,
  input  logic        dp_clear,
  input  logic        mem_hold,
  input  logic        clear_active,
  input  logic [7:0]  clear_addr,
  input  logic        group_start,
  input  logic [2:0]  group,
  output logic        sample_req,
  output logic [2:0]  sample_slot,
  output logic [2:0]  sample_age,
  input  logic [31:0] sample_data,
  input  logic [47:0] station_fresh,
  output logic        fresh_clear,
  output logic [5:0]  fresh_station,
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,
  output logic        mpx_valid,
  output logic [15:0] mpx,
  output logic        mpx_first,
  output logic        mpx_last,
  output logic [5:0]  mpx_station,
  output logic        mpx_fresh,
  output logic        burst_done,
  output logic        burst_active,
  input  logic [fmd_pkg::BIST_BUS_BITS-1:0] bist_bus,
  output logic [63:0] bist_q
);

  // burst sequencer
  logic [1:0] lead_q;
  logic       in_burst_q;
  logic [2:0] step_q;
  logic [3:0] sample_q;
  logic [2:0] slot_q;
  logic [5:0] station_q;
  logic       busy;
  logic       start;
  logic       step_last;
  logic       burst_last;

  assign busy = (lead_q != 2'd0) | in_burst_q;
  assign start = group_start & ~busy;
  assign step_last = (step_q == 3'd5);
  assign burst_last = in_burst_q & step_last & (sample_q == 4'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_q <= 2'd0;
      in_burst_q <= 1'b0;
      step_q <= 3'd0;
      sample_q <= 4'd0;
      slot_q <= 3'd0;
      station_q <= 6'd0;
    end else if (dp_clear) begin
      lead_q <= 2'd0;
      in_burst_q <= 1'b0;
      step_q <= 3'd0;
      sample_q <= 4'd0;
      slot_q <= 3'd0;
      station_q <= 6'd0;
    end else if (start) begin
      lead_q <= 2'd3;
      slot_q <= 3'd0;
      station_q <= {group, 2'b00} + {1'b0, group, 1'b0};
    end else if (lead_q != 2'd0) begin
      lead_q <= lead_q - 2'd1;
      in_burst_q <= (lead_q == 2'd1);
    end else if (in_burst_q) begin
      step_q <= step_last ? 3'd0 : step_q + 3'd1;
      if (step_last) begin
        sample_q <= (sample_q == 4'd8) ? 4'd0 : sample_q + 4'd1;
      end
      if (burst_last) begin
        in_burst_q <= (slot_q != 3'd5);
        slot_q <= slot_q + 3'd1;
        station_q <= station_q + 6'd1;
      end
    end
  end

  assign burst_active = in_burst_q;

  // Each sample is asked for three cycles ahead of its first loop cycle. Age 0
  // of the next burst and the next station's state are read in the context
  // switch, age 0 of the first burst and its state in the first lead cycle.
  logic prefetch;
  logic next_burst;
  logic [5:0] next_station;

  assign next_burst = in_burst_q & (slot_q != 3'd5) & (sample_q == 4'd8);
  assign prefetch = (lead_q == 2'd3) | (next_burst & (step_q == 3'd3));
  assign next_station = in_burst_q ? station_q + 6'd1 : station_q;

  assign sample_req = prefetch | (in_burst_q & (sample_q < 4'd7) & (step_q == 3'd3));
  assign sample_slot = prefetch & in_burst_q ? slot_q + 3'd1 : slot_q;
  assign sample_age = prefetch ? 3'd0 : sample_q[2:0] + 3'd1;

  // fresh station, taken in the cycle before the burst
  logic        fresh_sample;
  logic        burst_fresh_q;
  logic [63:0] fresh_flags;

  assign fresh_flags = {16'd0, station_fresh};

  assign fresh_sample = (lead_q == 2'd1) | (next_burst & step_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_clear <= 1'b0;
      fresh_station <= 6'd0;
      burst_fresh_q <= 1'b0;
    end else if (dp_clear) begin
      fresh_clear <= 1'b0;
      fresh_station <= 6'd0;
      burst_fresh_q <= 1'b0;
    end else begin
      fresh_clear <= fresh_sample & fresh_flags[next_station];
      if (fresh_sample) begin
        fresh_station <= next_station;
        burst_fresh_q <= fresh_flags[next_station];
      end
    end
  end

  // loop state: read ahead, written back two cycles before the next read
  logic        state_write;
  logic        clear_write;
  logic        loop_req;
  logic        loop_we;
  logic [5:0]  loop_addr;
  logic [63:0] loop_wdata;
  logic [63:0] loop_rdata;
  logic [31:0] phase;
  logic [31:0] integ;

  assign state_write = in_burst_q & (sample_q == 4'd8) & (step_q == 3'd1);
  assign clear_write = clear_active & (clear_addr[7:6] == 2'b00);
  assign loop_req = clear_write | state_write | prefetch;
  assign loop_we = clear_write | state_write;
  assign loop_addr = clear_write ? clear_addr[5:0] : (prefetch ? next_station : station_q);
  assign loop_wdata = clear_write ? 64'd0 : {integ, phase};

  logic [63:0] bist_q_loop0;

  fmd_sram_1p #(.WORDS(64), .BITS(64), .ID(fmd_pkg::ID_LOOP0)) u_loop0 (
    .clk(clk),
    .mem_hold(mem_hold),
    .test_mode(test_mode),
    .clk_core(clk_core),
    .unit_clock_enable(unit_clock_enable),
    .req(loop_req),
    .we(loop_we),
    .addr(loop_addr),
    .wdata(loop_wdata),
    .rdata(loop_rdata),
    .bist_bus(bist_bus),
    .bist_q(bist_q_loop0)
  );

  assign bist_q = bist_q_loop0;

  // loop, one stage per cycle of a sample period
  logic [5:0]  loop_stage;
  logic        loop_load;
  logic        loop_update;
  logic [15:0] mpx_value;

  for (genvar k = 0; k < 6; k++) begin : g_loop_stage
    assign loop_stage[k] = in_burst_q & (step_q == 3'(k));
  end

  assign loop_load = loop_stage[0] & (sample_q == 4'd0);
  assign loop_update = loop_stage[0] & (sample_q != 4'd0);

  fmd_disc_loop u_loop (
    .test_mode(test_mode),
    .clk_core(clk_core),
    .unit_clock_enable(unit_clock_enable),
    .stage(loop_stage),
    .load(loop_load),
    .update(loop_update),
    .load_phase(burst_fresh_q ? 32'd0 : loop_rdata[31:0]),
    .load_integ(burst_fresh_q ? 32'd0 : loop_rdata[63:32]),
    .sample_data(sample_data),
    .kp(kp),
    .ki(ki),
    .phase(phase),
    .integ(integ),
    .mpx_value(mpx_value)
  );

  // MPX out, one cycle after the loop filter has the sample's frequency
  logic mpx_ready;

  assign mpx_ready = loop_stage[1] & (sample_q != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mpx_valid <= 1'b0;
      burst_done <= 1'b0;
    end else if (dp_clear) begin
      mpx_valid <= 1'b0;
      burst_done <= 1'b0;
    end else begin
      mpx_valid <= mpx_ready;
      burst_done <= in_burst_q & (sample_q == 4'd8) & (step_q == 3'd4);
    end
  end

  logic mpx_load;
  logic gclk_mpx;
  assign mpx_load = mpx_ready | dp_clear;
  fmd_clock_gate u_gate_mpx (.clk(clk_core), .enable(unit_clock_enable & (mpx_load | ~rst_n)), .test_mode(test_mode), .gclk(gclk_mpx));

  always_ff @(posedge gclk_mpx or negedge rst_n) begin
    if (!rst_n) begin
      mpx <= 16'd0;
      mpx_first <= 1'b0;
      mpx_last <= 1'b0;
      mpx_station <= 6'd0;
      mpx_fresh <= 1'b0;
    end else if (dp_clear) begin
      mpx <= 16'd0;
      mpx_first <= 1'b0;
      mpx_last <= 1'b0;
      mpx_station <= 6'd0;
      mpx_fresh <= 1'b0;
    end else begin
      mpx <= mpx_value;
      mpx_first <= (sample_q == 4'd1);
      mpx_last <= (sample_q == 4'd8);
      mpx_station <= station_q;
      mpx_fresh <= burst_fresh_q;
    end
  end

  // a group never starts while the last one runs
  assert property (@(posedge clk) !(group_start && busy));

endmodule

// RDS decoder, time-shared over the 48 stations.
// When a burst starts, the station's carrier phase is read from u_dec2 for
// the mixer, which sums the burst's eight MPX samples to one I/Q value,
// while the station's whole record is read into the tracking unit. After the
// burst one 50 kS/s step of carrier, timing and block sync runs, and the
// record is written back. Results leave exactly OUTPUT_DELAY cycles after
// in_last.
module fmd_rds (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clk_core,
  input  logic        unit_clock_enable,
  input  logic        dp_clear,
  input  logic        mem_hold,
  input  logic        clear_active,
  input  logic [7:0]  clear_addr,
  input  logic        in_valid,
  input  logic [15:0] in_mpx,
  input  logic [15:0] in_seed_phase,
  input  logic        in_pilot_present,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [5:0]  in_station,
  input  logic        in_fresh,
  input  logic [3:0]  costas_gain,
  input  logic [3:0]  timing_gain,
  output logic        rds_valid,
  output logic [5:0]  rds_station,
  output logic [15:0] rds_block,
  output logic [2:0]  rds_offset,
  output logic        sync_valid,
  output logic [5:0]  sync_station,
  output logic        sync_state,
  input  logic [fmd_pkg::BIST_BUS_BITS-1:0] bist_bus,
  output logic [63:0] bist_q
);

  localparam logic [4:0] OUTPUT_DELAY = 5'd30;

  // station of the burst that has started
  logic       pending_valid;
  logic [5:0] pending_station;
  logic       pending_fresh;
  logic       read_begin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_station <= '0;
      pending_fresh <= 1'b0;
    end else if (dp_clear) begin
      pending_valid <= 1'b0;
      pending_station <= '0;
      pending_fresh <= 1'b0;
    end else if (in_valid && in_first) begin
      pending_valid <= 1'b1;
      pending_station <= in_station;
      pending_fresh <= in_fresh;
    end else if (read_begin) begin
      pending_valid <= 1'b0;
    end
  end

  // carrier phase read when a burst starts, ahead of the record
  logic        phase_request;
  logic [2:0]  phase_pipe;
  logic [15:0] carrier_phase;
  logic [63:0] memory_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_request <= 1'b0;
      phase_pipe <= '0;
    end else if (dp_clear) begin
      phase_request <= 1'b0;
      phase_pipe <= '0;
    end else begin
      phase_request <= in_valid & in_first;
      phase_pipe <= {phase_pipe[1:0], phase_request};
    end
  end

  logic gclk_carrier;
  fmd_clock_gate u_gate_carrier (.clk(clk_core), .enable(unit_clock_enable & phase_pipe[2]), .test_mode(test_mode), .gclk(gclk_carrier));

  always_ff @(posedge gclk_carrier) begin
    carrier_phase <= pending_fresh ? 16'd0 : memory_rdata[23:8];
  end

  // mixer
  logic               sums_valid;
  logic               sums_pilot;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;

  fmd_rds_mixer u_mixer (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .clk_core(clk_core),
    .unit_clock_enable(unit_clock_enable),
    .dp_clear(dp_clear),
    .in_valid(in_valid),
    .in_mpx(in_mpx),
    .in_seed_phase(in_seed_phase),
    .in_pilot_present(in_pilot_present),
    .in_first(in_first),
    .in_last(in_last),
    .carrier_phase(carrier_phase),
    .sums_valid(sums_valid),
    .sums_pilot(sums_pilot),
    .sum_i(sum_i),
    .sum_q(sum_q)
  );

  // state word sequencer
  typedef enum logic [2:0] {
    FREE,
    READING,
    LOADING,
    LOADED,
    RUNNING,
    WRITING
  } stage_t;

  stage_t     stage;
  logic [2:0] word;
  logic [5:0] station;
  logic       fresh;
  logic       load_valid;
  logic       load_last;
  logic       track_start;
  logic       track_done;
  logic       port_free;

  // the carrier phase read takes the port first, and the record transfer waits a cycle
  assign port_free = ~phase_request;
  assign read_begin = (stage == FREE) & pending_valid;
  assign track_start = (stage == LOADED) & sums_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= FREE;
      word <= '0;
      station <= '0;
      fresh <= 1'b0;
    end else if (dp_clear) begin
      stage <= FREE;
      word <= '0;
      station <= '0;
      fresh <= 1'b0;
    end else begin
      case (stage)
        FREE: begin
          if (pending_valid) begin
            stage <= READING;
            word <= '0;
            station <= pending_station;
            fresh <= pending_fresh;
          end
        end
        READING: begin
          if (port_free) begin
            word <= word + 3'd1;
            if (word == 3'd4) begin
              stage <= LOADING;
            end
          end
        end
        LOADING: begin
          if (load_valid && load_last) begin
            stage <= LOADED;
          end
        end
        LOADED: begin
          if (sums_valid) begin
            stage <= RUNNING;
          end
        end
        RUNNING: begin
          if (track_done) begin
            stage <= WRITING;
            word <= '0;
          end
        end
        default: begin
          if (port_free) begin
            word <= word + 3'd1;
            if (word == 3'd4) begin
              stage <= FREE;
            end
          end
        end
      endcase
    end
  end

  // state memory, address 5 * station + word
  logic        memory_request;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [63:0] memory_wdata;
  logic [7:0]  station_base;
  logic [7:0]  phase_address;
  logic [60:0] record_out;

  assign station_base = {station, 2'b00} + {2'b00, station};
  assign phase_address = {pending_station, 2'b00} + {2'b00, pending_station};

  always_comb begin
    memory_request = 1'b0;
    memory_write = 1'b0;
    memory_address = station_base + {5'd0, word};
    memory_wdata = {3'd0, record_out};
    if (clear_active) begin
      memory_request = 1'b1;
      memory_write = 1'b1;
      memory_address = clear_addr;
      memory_wdata = '0;
    end else if (phase_request) begin
      memory_request = 1'b1;
      memory_address = phase_address;
    end else if (stage == READING) begin
      memory_request = 1'b1;
    end else if (stage == WRITING) begin
      memory_request = 1'b1;
      memory_write = 1'b1;
    end
  end

  logic [63:0] bist_q_dec2;

  fmd_sram_1p #(.WORDS(256), .BITS(64), .ID(fmd_pkg::ID_DEC2)) u_dec2 (
    .clk(clk),
    .mem_hold(mem_hold),
    .test_mode(test_mode),
    .clk_core(clk_core),
    .unit_clock_enable(unit_clock_enable),
    .req(memory_request),
    .we(memory_write),
    .addr(memory_address),
    .wdata(memory_wdata),
    .rdata(memory_rdata),
    .bist_bus(bist_bus),
    .bist_q(bist_q_dec2)
  );

  assign bist_q = bist_q_dec2;

  // read data arrives three cycles after the request
  logic [2:0] read_valid_pipe;
  logic [2:0] read_last_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_pipe <= '0;
      read_last_pipe <= '0;
    end else if (dp_clear) begin
      read_valid_pipe <= '0;
      read_last_pipe <= '0;
    end else begin
      read_valid_pipe <= {read_valid_pipe[1:0], (stage == READING) & port_free & ~clear_active};
      read_last_pipe <= {read_last_pipe[1:0], (word == 3'd4)};
    end
  end

  assign load_valid = read_valid_pipe[2];
  assign load_last = read_last_pipe[2];

  // tracking
  logic        block_valid;
  logic [2:0]  block_offset;
  logic [15:0] block_word;
  logic        synced;

  fmd_rds_track u_track (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .clk_core(clk_core),
    .unit_clock_enable(unit_clock_enable),
    .dp_clear(dp_clear),
    .record_shift(load_valid | ((stage == WRITING) & port_free)),
    .record_in(fresh ? 61'd0 : memory_rdata[60:0]),
    .record_out(record_out),
    .start(track_start),
    .sum_i(sum_i),
    .sum_q(sum_q),
    .pilot(sums_pilot),
    .costas_gain(costas_gain),
    .timing_gain(timing_gain),
    .done(track_done),
    .block_valid(block_valid),
    .block_offset(block_offset),
    .block_word(block_word),
    .synced_out(synced)
  );

  // result, shown from the end of the step and marked valid at the output time
  logic       result_ready;
  logic       result_block;
  logic [4:0] timer;
  logic       fire;

  assign fire = (timer == OUTPUT_DELAY - 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (dp_clear) begin
      timer <= '0;
    end else if (in_valid && in_last) begin
      timer <= 5'd1;
    end else if (fire) begin
      timer <= '0;
    end else if (timer != 5'd0) begin
      timer <= timer + 5'd1;
    end
  end

  logic result_load;
  logic gclk_result;
  assign result_load = dp_clear | track_done | fire;
  fmd_clock_gate u_gate_result (.clk(clk_core), .enable(unit_clock_enable & (result_load | ~rst_n)), .test_mode(test_mode), .gclk(gclk_result));

  always_ff @(posedge gclk_result or negedge rst_n) begin
    if (!rst_n) begin
      result_ready <= 1'b0;
      result_block <= 1'b0;
      rds_station <= '0;
      rds_block <= '0;
      rds_offset <= '0;
      sync_state <= 1'b0;
    end else if (dp_clear) begin
      result_ready <= 1'b0;
      result_block <= 1'b0;
      rds_station <= '0;
      rds_block <= '0;
      rds_offset <= '0;
      sync_state <= 1'b0;
    end else if (track_done) begin
      result_ready <= 1'b1;
      result_block <= block_valid;
      rds_station <= station;
      rds_block <= block_word;
      rds_offset <= block_offset;
      sync_state <= synced;
    end else if (fire) begin
      result_ready <= 1'b0;
    end
  end

  assign sync_station = rds_station;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rds_valid <= 1'b0;
      sync_valid <= 1'b0;
    end else if (dp_clear) begin
      rds_valid <= 1'b0;
      sync_valid <= 1'b0;
    end else begin
      rds_valid <= fire & result_ready & result_block;
      sync_valid <= fire & result_ready;
    end
  end

  // every burst's step has finished by its output time
  assert property (@(posedge clk) disable iff (!rst_n || dp_clear) fire |-> result_ready);

  // the record is in place before the burst's sums are
  assert property (@(posedge clk) disable iff (!rst_n || dp_clear) sums_valid |-> stage == LOADED);

  // a burst starts only once the last station's record is on its way in
  assert property (@(posedge clk) disable iff (!rst_n || dp_clear) (in_valid && in_first) |-> !pending_valid);

  // a station never follows itself, as its carrier phase would be read before its record is written
  assert property (@(posedge clk) disable iff (!rst_n || dp_clear) (in_valid && in_first && stage != FREE) |-> in_station != station);

endmodule

// RDS decoder, time-shared over the 48 stations.
// The mixer sums each burst's eight MPX samples to one I/Q value while the
// station's five state words are read from u_dec2 into the tracking unit.
// After the burst the sums are rotated by the station's carrier phase, one
// 50 kS/s step of carrier, timing and block sync runs, and the words are
// written back. Results leave exactly OUTPUT_DELAY cycles after in_last.
module fmd_rds (
  input  logic        clk,
  input  logic        rst_n,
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

  // mixer
  logic               sums_valid;
  logic               sums_pilot;
  logic               rotate_start;
  logic [7:0]         carrier_angle;
  logic               rotated_valid;
  logic signed [17:0] rotated_i;
  logic signed [17:0] rotated_q;

  fmd_rds_mixer u_mixer (
    .clk(clk),
    .rst_n(rst_n),
    .dp_clear(dp_clear),
    .in_valid(in_valid),
    .in_mpx(in_mpx),
    .in_seed_phase(in_seed_phase),
    .in_pilot_present(in_pilot_present),
    .in_first(in_first),
    .in_last(in_last),
    .sums_valid(sums_valid),
    .sums_pilot(sums_pilot),
    .rotate_start(rotate_start),
    .rotate_angle(carrier_angle),
    .rotated_valid(rotated_valid),
    .rotated_i(rotated_i),
    .rotated_q(rotated_q)
  );

  // station waiting for its state read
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
  logic       sums_ready;
  logic       load_valid;
  logic       load_last;
  logic       track_done;

  assign read_begin = (stage == FREE) & pending_valid;
  assign rotate_start = (stage == LOADED) & sums_ready;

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
          word <= word + 3'd1;
          if (word == 3'd4) begin
            stage <= LOADING;
          end
        end
        LOADING: begin
          if (load_valid && load_last) begin
            stage <= LOADED;
          end
        end
        LOADED: begin
          if (sums_ready) begin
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
          word <= word + 3'd1;
          if (word == 3'd4) begin
            stage <= FREE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_ready <= 1'b0;
    end else if (dp_clear) begin
      sums_ready <= 1'b0;
    end else if (sums_valid) begin
      sums_ready <= 1'b1;
    end else if (rotate_start) begin
      sums_ready <= 1'b0;
    end
  end

  // state memory, address 5 * station + word
  logic        memory_request;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [63:0] memory_wdata;
  logic [63:0] memory_rdata;
  logic [7:0]  station_base;
  logic [63:0] store_data;

  assign station_base = {station, 2'b00} + {2'b00, station};

  always_comb begin
    memory_request = 1'b0;
    memory_write = 1'b0;
    memory_address = station_base + {5'd0, word};
    memory_wdata = store_data;
    if (clear_active) begin
      memory_request = 1'b1;
      memory_write = 1'b1;
      memory_address = clear_addr;
      memory_wdata = '0;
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
  logic [2:0] read_word_pipe [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_pipe <= '0;
    end else if (dp_clear) begin
      read_valid_pipe <= '0;
    end else begin
      read_valid_pipe <= {read_valid_pipe[1:0], (stage == READING) & ~clear_active};
    end
  end

  always_ff @(posedge clk) begin
    read_word_pipe[0] <= word;
    read_word_pipe[1] <= read_word_pipe[0];
    read_word_pipe[2] <= read_word_pipe[1];
  end

  assign load_valid = read_valid_pipe[2];
  assign load_last = (read_word_pipe[2] == 3'd4);

  // tracking
  logic        block_valid;
  logic [2:0]  block_offset;
  logic [15:0] block_word;
  logic        synced;

  fmd_rds_track u_track (
    .clk(clk),
    .rst_n(rst_n),
    .dp_clear(dp_clear),
    .load_valid(load_valid),
    .load_word(read_word_pipe[2]),
    .load_data(fresh ? 64'd0 : memory_rdata),
    .store_word(word),
    .store_data(store_data),
    .start(rotated_valid),
    .rotated_i(rotated_i),
    .rotated_q(rotated_q),
    .pilot(sums_pilot),
    .costas_gain(costas_gain),
    .timing_gain(timing_gain),
    .carrier_angle(carrier_angle),
    .done(track_done),
    .block_valid(block_valid),
    .block_offset(block_offset),
    .block_word(block_word),
    .synced_out(synced)
  );

  // result held until the output time
  logic        result_ready;
  logic        result_block;
  logic [5:0]  result_station;
  logic [2:0]  result_offset;
  logic [15:0] result_word;
  logic        result_synced;
  logic [4:0]  timer;
  logic        fire;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_ready <= 1'b0;
      result_block <= 1'b0;
      result_station <= '0;
      result_offset <= '0;
      result_word <= '0;
      result_synced <= 1'b0;
    end else if (dp_clear) begin
      result_ready <= 1'b0;
      result_block <= 1'b0;
      result_station <= '0;
      result_offset <= '0;
      result_word <= '0;
      result_synced <= 1'b0;
    end else if (track_done) begin
      result_ready <= 1'b1;
      result_block <= block_valid;
      result_station <= station;
      result_offset <= block_offset;
      result_word <= block_word;
      result_synced <= synced;
    end else if (fire) begin
      result_ready <= 1'b0;
    end
  end

  // outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rds_valid <= 1'b0;
      rds_station <= '0;
      rds_block <= '0;
      rds_offset <= '0;
      sync_valid <= 1'b0;
      sync_station <= '0;
      sync_state <= 1'b0;
    end else if (dp_clear) begin
      rds_valid <= 1'b0;
      rds_station <= '0;
      rds_block <= '0;
      rds_offset <= '0;
      sync_valid <= 1'b0;
      sync_station <= '0;
      sync_state <= 1'b0;
    end else begin
      rds_valid <= fire & result_ready & result_block;
      sync_valid <= fire & result_ready;
      if (fire && result_ready) begin
        rds_station <= result_station;
        rds_block <= result_word;
        rds_offset <= result_offset;
        sync_station <= result_station;
        sync_state <= result_synced;
      end
    end
  end

  // every burst's step has finished by its output time
  assert property (@(posedge clk) disable iff (!rst_n || dp_clear) fire |-> result_ready);

  // a burst's sums are taken before the next burst's arrive
  assert property (@(posedge clk) disable iff (!rst_n || dp_clear) sums_valid |-> !sums_ready);

  // a burst starts only once the last station's words are out of the way
  assert property (@(posedge clk) disable iff (!rst_n || dp_clear) (in_valid && in_first) |-> !pending_valid);

endmodule

// Register port and register file
//
// The host's four-phase request is captured on clk_reg and crosses to the
// core through a three-stage synchronizer. The core serves one access at a
// time (register file, station table or, through the polyphase filter's
// coefficient port, a coefficient) and raises its acknowledge, which crosses
// back to clk_reg. Each side takes the other's reset only as a synchronized,
// synchronous clear, so no access is taken while either side is in reset.
module fmd_regs #(parameter int TAPS = 6) (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_core_sync_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        run,
  input  logic        run_clear,
  input  logic        clear_active,
  input  logic        bist_active,
  output logic [287:0] station_bin,
  output logic [47:0] station_enable,
  output logic [47:0] station_deemph,
  output logic [47:0] station_fresh,
  input  logic        fresh_clear,
  input  logic [5:0]  fresh_station,
  output logic [3:0]  disc_kp,
  output logic [3:0]  disc_ki,
  output logic [3:0]  pilot_kp,
  output logic [3:0]  pilot_ki,
  output logic [15:0] pilot_threshold,
  output logic [3:0]  costas_gain,
  output logic [3:0]  timing_gain,
  output logic        coef_req,
  output logic        coef_we,
  output logic [7:0]  coef_index,
  output logic [15:0] coef_wdata,
  input  logic        coef_ack,
  input  logic [15:0] coef_rdata,
  input  logic        block_done,
  input  logic        burst_done,
  input  logic        burst_active,
  input  logic        drop,
  input  logic        pilot_valid,
  input  logic [5:0]  pilot_station,
  input  logic        pilot_present,
  input  logic        sync_valid,
  input  logic [5:0]  sync_station,
  input  logic        sync_state
);

  import fmd_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h464D_4401;
  localparam int COEF_COUNT = 32 * TAPS;

  logic rst_n;

  assign rst_n = rst_core_sync_n;

  // host side on clk_reg
  logic        request;
  logic        hold_we;
  logic [11:0] hold_addr;
  logic [15:0] hold_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  fmd_regs_host u_host (
    .clk(clk_reg),
    .rst_reg_n(rst_reg_n),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata[15:0]),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request(request),
    .hold_we(hold_we),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata)
  );

  // The register-port reset clears the core's request path synchronously,
  // two stages against the request's three, so the clear comes first.
  logic request_sync;
  logic host_live;
  logic host_request;

  fmd_sync #(.STAGES(3), .BITS(1)) u_request_sync (
    .clk(clk_core),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  fmd_sync #(.STAGES(2), .BITS(1)) u_reg_reset_sync (
    .clk(clk_core),
    .rst_n(rst_n),
    .d(rst_reg_n),
    .q(host_live)
  );

  assign host_request = request_sync & host_live;

  // access sequence
  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    COEF,
    DONE
  } state_t;

  state_t      state;
  logic        access_we;
  logic [11:0] access_addr;
  logic [15:0] access_wdata;
  logic        coef_hit;
  logic        register_write;
  logic        register_read;

  assign coef_hit = (access_addr[11:8] == 4'h1) && (32'(access_addr[7:0]) < COEF_COUNT);
  assign register_write = (state == DECODE) & ~coef_hit & access_we;
  assign register_read = (state == DECODE) & ~coef_hit & ~access_we;

  // the access registers are clocked only when a request is taken
  logic access_take;
  logic gclk_access;

  assign access_take = (state == IDLE) & host_request;

  fmd_clock_gate u_gate_access (.clk(clk_core), .enable(access_take | ~rst_n), .test_mode(test_mode), .gclk(gclk_access));

  always_ff @(posedge gclk_access or negedge rst_n) begin
    if (!rst_n) begin
      access_we <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      access_we <= hold_we;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      core_ack <= 1'b0;
      coef_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (host_request) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          // coefficient banks are under test while bist_active is high
          if (!coef_hit) begin
            core_ack <= 1'b1;
            state <= DONE;
          end else if (!bist_active) begin
            coef_req <= 1'b1;
            state <= COEF;
          end
        end
        COEF: begin
          if (coef_ack) begin
            coef_req <= 1'b0;
            core_ack <= 1'b1;
            state <= DONE;
          end
        end
        default: begin
          if (!host_request) begin
            core_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign coef_we = access_we;
  assign coef_index = access_addr[7:0];
  assign coef_wdata = access_wdata[15:0];

  // register writes
  logic write_control;
  logic write_disc;
  logic write_pilot;
  logic write_threshold;
  logic write_rds;
  logic write_drop;
  logic write_burst;
  logic write_station;
  logic station_hit;

  assign station_hit = (access_addr[11:6] == 6'b000001) && (access_addr[5:0] < 6'd48);
  assign write_control = register_write && access_addr == 12'h001;
  assign write_disc = register_write && access_addr == 12'h003;
  assign write_pilot = register_write && access_addr == 12'h004;
  assign write_threshold = register_write && access_addr == 12'h005;
  assign write_rds = register_write && access_addr == 12'h006;
  assign write_drop = register_write && access_addr == 12'h009;
  assign write_burst = register_write && access_addr == 12'h00A;
  assign write_station = register_write && station_hit;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (run_clear) begin
      run <= 1'b0;
    end else if (write_control) begin
      run <= access_wdata[0];
    end
  end

  // loop and threshold settings, clocked only by register writes
  logic gclk_settings;

  fmd_clock_gate u_gate_settings (.clk(clk_core), .enable(register_write | ~rst_n), .test_mode(test_mode), .gclk(gclk_settings));

  always_ff @(posedge gclk_settings or negedge rst_n) begin
    if (!rst_n) begin
      disc_kp <= 4'(DISC_KP_RESET);
      disc_ki <= 4'(DISC_KI_RESET);
      pilot_kp <= 4'(PILOT_KP_RESET);
      pilot_ki <= 4'(PILOT_KI_RESET);
      pilot_threshold <= 16'(PILOT_THRESHOLD_RESET);
      costas_gain <= 4'(COSTAS_RESET);
      timing_gain <= 4'(TIMING_RESET);
    end else begin
      if (write_disc) begin
        disc_kp <= access_wdata[3:0];
        disc_ki <= access_wdata[7:4];
      end
      if (write_pilot) begin
        pilot_kp <= access_wdata[3:0];
        pilot_ki <= access_wdata[7:4];
      end
      if (write_threshold) begin
        pilot_threshold <= access_wdata[15:0];
      end
      if (write_rds) begin
        costas_gain <= access_wdata[3:0];
        timing_gain <= access_wdata[7:4];
      end
    end
  end

  // counters and station flags
  logic [31:0] frame_count;
  logic [31:0] drop_count;
  logic [31:0] burst_count;
  logic [31:0] burst_cycles_held;
  logic [47:0] pilot_flags;
  logic [47:0] sync_flags;
  logic        dp_clear;

  assign dp_clear = clear_active | bist_active;

  fmd_regs_monitor u_monitor (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .clear(dp_clear),
    .block_done(block_done),
    .drop(drop),
    .drop_reset(write_drop),
    .burst_done(burst_done),
    .burst_active(burst_active),
    .burst_reset(write_burst),
    .burst_snapshot(register_read && access_addr == 12'h00A),
    .pilot_valid(pilot_valid),
    .pilot_station(pilot_station),
    .pilot_present(pilot_present),
    .sync_valid(sync_valid),
    .sync_station(sync_station),
    .sync_state(sync_state),
    .frame_count(frame_count),
    .drop_count(drop_count),
    .burst_count(burst_count),
    .burst_cycles_held(burst_cycles_held),
    .pilot_flags(pilot_flags),
    .sync_flags(sync_flags)
  );

  // station table
  logic [9:0] station_rdata;

  fmd_regs_table u_table (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write(write_station),
    .station(access_addr[5:0]),
    .write_bin(access_wdata[5:0]),
    .write_enable(access_wdata[8]),
    .write_deemph(access_wdata[9]),
    .rdata(station_rdata),
    .block_done(block_done),
    .block(frame_count[2:0]),
    .fresh_clear(fresh_clear),
    .fresh_station(fresh_station),
    .station_bin(station_bin),
    .station_enable(station_enable),
    .station_deemph(station_deemph),
    .station_fresh(station_fresh)
  );

  // A write in the cycle of a block_done is taken at the next one.
  logic        table_changed;
  logic [31:0] table_frame;

  logic table_take;
  logic gclk_table_frame;

  assign table_take = block_done & table_changed & ~write_station;

  fmd_clock_gate u_gate_table_frame (.clk(clk_core), .enable(table_take | ~rst_n), .test_mode(test_mode), .gclk(gclk_table_frame));

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      table_changed <= 1'b0;
    end else if (write_station) begin
      table_changed <= 1'b1;
    end else if (block_done) begin
      table_changed <= 1'b0;
    end
  end

  always_ff @(posedge gclk_table_frame or negedge rst_n) begin
    if (!rst_n) begin
      table_frame <= '0;
    end else begin
      table_frame <= frame_count;
    end
  end

  // read data
  logic [31:0] read_value;
  logic        running;

  assign running = run & ~clear_active & ~bist_active;

  always_comb begin
    read_value = '0;
    if (station_hit) begin
      read_value = {22'd0, station_rdata};
    end
    case (access_addr)
      12'h000: read_value = ID_VALUE;
      12'h001: read_value = {31'd0, run};
      12'h002: read_value = {16'd0, 8'(TAPS), 5'd0, bist_active, clear_active, running};
      12'h003: read_value = {24'd0, disc_ki, disc_kp};
      12'h004: read_value = {24'd0, pilot_ki, pilot_kp};
      12'h005: read_value = {16'd0, pilot_threshold};
      12'h006: read_value = {24'd0, timing_gain, costas_gain};
      12'h008: read_value = frame_count;
      12'h009: read_value = drop_count;
      12'h00A: read_value = burst_count;
      12'h00B: read_value = burst_cycles_held;
      12'h00C: read_value = table_frame;
      12'h010: read_value = pilot_flags[31:0];
      12'h011: read_value = {16'd0, pilot_flags[47:32]};
      12'h012: read_value = sync_flags[31:0];
      12'h013: read_value = {16'd0, sync_flags[47:32]};
      default: ;
    endcase
  end

  logic read_load;
  logic gclk_read;

  assign read_load = register_read | ((state == COEF) & coef_ack & ~access_we);

  fmd_clock_gate u_gate_read (.clk(clk_core), .enable(read_load | ~rst_n), .test_mode(test_mode), .gclk(gclk_read));

  always_ff @(posedge gclk_read or negedge rst_n) begin
    if (!rst_n) begin
      core_rdata <= '0;
    end else if (register_read) begin
      core_rdata <= read_value;
    end else if (state == COEF && coef_ack && !access_we) begin
      core_rdata <= {16'd0, coef_rdata};
    end
  end

  // no access starts while either side is in reset
  assert property (@(posedge clk_core) disable iff (!rst_n) (state == IDLE && !host_live) |=> state == IDLE);
  assert property (@(posedge clk_core) disable iff (!rst_n) coef_req && !coef_ack |=> coef_req && $stable(coef_index) && $stable(coef_we) && $stable(coef_wdata));

endmodule

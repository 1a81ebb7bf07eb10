// Frame, drop and burst counters and per-station status flags
module fmd_regs_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        block_done,
  input  logic        drop,
  input  logic        drop_reset,
  input  logic        burst_done,
  input  logic        burst_active,
  input  logic        burst_reset,
  input  logic        burst_snapshot,
  input  logic        pilot_valid,
  input  logic [5:0]  pilot_station,
  input  logic        pilot_present,
  input  logic        sync_valid,
  input  logic [5:0]  sync_station,
  input  logic        sync_state,
  output logic [31:0] frame_count,
  output logic [31:0] drop_count,
  output logic [31:0] burst_count,
  output logic [31:0] burst_cycles_held,
  output logic [47:0] pilot_flags,
  output logic [47:0] sync_flags
);

  // Each counter and flag set has its own clock gate, open only in cycles that can change it.
  logic frame_load;
  logic drop_load;
  logic count_load;
  logic flag_load;
  logic gclk_frame;
  logic gclk_drop;
  logic gclk_count;
  logic gclk_held;
  logic gclk_flag;

  assign frame_load = clear | block_done;
  assign drop_load = drop_reset | drop;
  assign count_load = burst_reset | burst_done;
  assign flag_load = clear | pilot_valid | sync_valid;

  fmd_clock_gate u_gate_frame (.clk(clk), .enable(frame_load | ~rst_n), .test_mode(test_mode), .gclk(gclk_frame));
  fmd_clock_gate u_gate_drop (.clk(clk), .enable(drop_load | ~rst_n), .test_mode(test_mode), .gclk(gclk_drop));
  fmd_clock_gate u_gate_count (.clk(clk), .enable(count_load | ~rst_n), .test_mode(test_mode), .gclk(gclk_count));
  fmd_clock_gate u_gate_held (.clk(clk), .enable(burst_snapshot | ~rst_n), .test_mode(test_mode), .gclk(gclk_held));
  fmd_clock_gate u_gate_flag (.clk(clk), .enable(flag_load | ~rst_n), .test_mode(test_mode), .gclk(gclk_flag));

  // frames since the last clear sequence
  always_ff @(posedge gclk_frame or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (clear) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // dropped output words, saturating
  always_ff @(posedge gclk_drop or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (drop_reset) begin
      drop_count <= {31'd0, drop};
    end else if (drop && drop_count != '1) begin
      drop_count <= drop_count + 32'd1;
    end
  end

  // Both burst counters stop once the cycle count is full, so that their
  // ratio stays right. A read of the burst count copies the cycle count.
  logic [31:0] burst_cycles;
  logic burst_full;

  assign burst_full = (burst_cycles == '1);

  always_ff @(posedge gclk_count or negedge rst_n) begin
    if (!rst_n) begin
      burst_count <= '0;
    end else if (burst_reset) begin
      burst_count <= {31'd0, burst_done};
    end else if (!burst_full) begin
      burst_count <= burst_count + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_cycles <= '0;
    end else if (burst_reset) begin
      burst_cycles <= {31'd0, burst_active};
    end else if (!burst_full && burst_active) begin
      burst_cycles <= burst_cycles + 32'd1;
    end
  end

  always_ff @(posedge gclk_held or negedge rst_n) begin
    if (!rst_n) begin
      burst_cycles_held <= '0;
    end else begin
      burst_cycles_held <= burst_cycles;
    end
  end

  // pilot and block sync per station
  always_ff @(posedge gclk_flag or negedge rst_n) begin
    if (!rst_n) begin
      pilot_flags <= '0;
      sync_flags <= '0;
    end else if (clear) begin
      pilot_flags <= '0;
      sync_flags <= '0;
    end else begin
      for (int s = 0; s < 48; s++) begin
        if (pilot_valid && pilot_station == 6'(s)) begin
          pilot_flags[s] <= pilot_present;
        end
        if (sync_valid && sync_station == 6'(s)) begin
          sync_flags[s] <= sync_state;
        end
      end
    end
  end

endmodule

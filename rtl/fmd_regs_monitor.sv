// Frame, drop and burst counters and per-station status flags
module fmd_regs_monitor (
  input  logic        clk,
  input  logic        rst_n,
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

  // frames since the last clear sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (clear) begin
      frame_count <= '0;
    end else if (block_done) begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // dropped output words, saturating
  always_ff @(posedge clk or negedge rst_n) begin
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_count <= '0;
      burst_cycles <= '0;
    end else if (burst_reset) begin
      burst_count <= {31'd0, burst_done};
      burst_cycles <= {31'd0, burst_active};
    end else if (!burst_full) begin
      if (burst_done) begin
        burst_count <= burst_count + 32'd1;
      end
      if (burst_active) begin
        burst_cycles <= burst_cycles + 32'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_cycles_held <= '0;
    end else if (burst_snapshot) begin
      burst_cycles_held <= burst_cycles;
    end
  end

  // pilot and block sync per station
  always_ff @(posedge clk or negedge rst_n) begin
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

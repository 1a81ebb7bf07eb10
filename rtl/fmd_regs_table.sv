// Station table with pending and active copies
//
// The host writes the pending copy. A station's active entry takes the
// pending one at the block_done that starts its own group (stations 6j to
// 6j+5 at block j), so a station's parameters never change while its
// bursts or their output words are still in flight. A changed bin sets the
// station's fresh flag until the discriminator reports the fresh restart.
module fmd_regs_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         write,
  input  logic [5:0]   station,
  input  logic [5:0]   write_bin,
  input  logic         write_enable,
  input  logic         write_deemph,
  output logic [9:0]   rdata,
  input  logic         block_done,
  input  logic [2:0]   block,
  input  logic         fresh_clear,
  input  logic [5:0]   fresh_station,
  output logic [287:0] station_bin,
  output logic [47:0]  station_enable,
  output logic [47:0]  station_deemph,
  output logic [47:0]  station_fresh
);

  logic [5:0]  pending_bin [48];
  logic [47:0] pending_enable;
  logic [47:0] pending_deemph;

  // pending copy, clocked only by host writes
  logic gclk_pending;

  fmd_clock_gate u_gate_pending (.clk(clk), .enable(write | ~rst_n), .test_mode(test_mode), .gclk(gclk_pending));

  always_ff @(posedge gclk_pending or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 48; s++) begin
        pending_bin[s] <= '0;
        pending_enable[s] <= 1'b0;
        pending_deemph[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < 48; s++) begin
        if (station == 6'(s)) begin
          pending_bin[s] <= write_bin;
          pending_enable[s] <= write_enable;
          pending_deemph[s] <= write_deemph;
        end
      end
    end
  end

  always_comb begin
    rdata = '0;
    for (int s = 0; s < 48; s++) begin
      if (station == 6'(s)) begin
        rdata = {pending_deemph[s], pending_enable[s], 2'b00, pending_bin[s]};
      end
    end
  end

  // active copy, one group of six at each block_done
  logic [7:0] take;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      take[g] = block_done & (block == 3'(g));
    end
  end

  // Each group of six has its own clock gate, open at the block_done that takes it.
  for (genvar g = 0; g < 8; g++) begin : g_group
    logic [35:0] group_bins;
    logic [5:0]  group_enable;
    logic [5:0]  group_deemph;
    logic        gclk_group;

    fmd_clock_gate u_gate (.clk(clk), .enable(take[g] | ~rst_n), .test_mode(test_mode), .gclk(gclk_group));

    always_ff @(posedge gclk_group or negedge rst_n) begin
      if (!rst_n) begin
        group_bins <= '0;
        group_enable <= '0;
        group_deemph <= '0;
      end else begin
        for (int i = 0; i < 6; i++) begin
          group_bins[6*i +: 6] <= pending_bin[6*g + i];
          group_enable[i] <= pending_enable[6*g + i];
          group_deemph[i] <= pending_deemph[6*g + i];
        end
      end
    end

    assign station_bin[36*g +: 36] = group_bins;
    assign station_enable[6*g +: 6] = group_enable;
    assign station_deemph[6*g +: 6] = group_deemph;
  end

  // fresh flags, clocked by block_done and fresh_clear
  logic fresh_load;
  logic gclk_fresh;

  assign fresh_load = block_done | fresh_clear;

  fmd_clock_gate u_gate_fresh (.clk(clk), .enable(fresh_load | ~rst_n), .test_mode(test_mode), .gclk(gclk_fresh));

  always_ff @(posedge gclk_fresh or negedge rst_n) begin
    if (!rst_n) begin
      station_fresh <= '0;
    end else begin
      for (int s = 0; s < 48; s++) begin
        if (fresh_clear && fresh_station == 6'(s)) begin
          station_fresh[s] <= 1'b0;
        end
        if (take[s / 6] && pending_bin[s] != station_bin[6*s +: 6]) begin
          station_fresh[s] <= 1'b1;
        end
      end
    end
  end

endmodule

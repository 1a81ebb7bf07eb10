// Output stream
//
// Audio and RDS words of enabled stations enter a 16-word FIFO, and the
// output stage takes them from its head. The demodulator never waits, so a
// word that finds the FIFO full is dropped and reported on drop. Flush
// empties the FIFO and the output stage.
module fmd_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        flush,
  input  logic [47:0] station_enable,
  input  logic        audio_valid,
  input  logic [5:0]  audio_station,
  input  logic [15:0] audio_left,
  input  logic [15:0] audio_right,
  input  logic        rds_valid,
  input  logic [5:0]  rds_station,
  input  logic [15:0] rds_block,
  input  logic [2:0]  rds_offset,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [39:0] out_data,
  output logic        drop
);

  import fmd_pkg::*;

  // word assembly and station filter
  logic        audio_keep;
  logic        rds_keep;
  logic        word_valid;
  logic        word_clash;
  logic [39:0] word;
  logic [63:0] enable_flags;

  // tags 48 to 63 never occur; the table is widened so that every index is defined
  assign enable_flags = {16'd0, station_enable};
  assign audio_keep = audio_valid & enable_flags[audio_station];
  assign rds_keep = rds_valid & enable_flags[rds_station];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_clash <= 1'b0;
    end else begin
      word_valid <= (audio_keep | rds_keep) & ~flush;
      word_clash <= audio_keep & rds_keep & ~flush;
    end
  end

  // An RDS word in the same cycle as an audio word does not occur in the
  // burst schedule. Should it happen, it is dropped and counted.
  // The word register loads only with a valid input.
  logic word_load;
  logic gclk_word;

  assign word_load = audio_valid | rds_valid;

  fmd_clock_gate u_gate_word (.clk(clk), .enable(word_load), .test_mode(test_mode), .gclk(gclk_word));

  always_ff @(posedge gclk_word) begin
    if (audio_valid) begin
      word <= {KIND_AUDIO, audio_station, audio_left, audio_right};
    end else begin
      word <= {KIND_RDS, rds_station, 13'd0, rds_offset, rds_block};
    end
  end

  // FIFO
  logic [39:0] entry [16];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [4:0]  used;
  logic        full;
  logic        empty;
  logic        push;
  logic        pop;
  logic        port_ready;

  assign used = write_pointer - read_pointer;
  assign full = (used == 5'd16);
  assign empty = (used == 5'd0);
  assign push = word_valid & ~full & ~flush;
  assign pop = port_ready & ~empty & ~flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      drop <= 1'b0;
    end else begin
      drop <= ((word_valid & full) | word_clash) & ~flush;
      if (flush) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 5'd1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 5'd1;
        end
      end
    end
  end

  // each entry has its own clock gate, open only in the cycle that writes it
  logic [15:0] entry_write;
  logic [15:0] gclk_entry;

  for (genvar e = 0; e < 16; e++) begin : g_entry
    assign entry_write[e] = push & (write_pointer[3:0] == 4'(e));

    fmd_clock_gate u_gate (.clk(clk), .enable(entry_write[e]), .test_mode(test_mode), .gclk(gclk_entry[e]));

    logic [39:0] data;

    always_ff @(posedge gclk_entry[e]) begin
      data <= word;
    end

    assign entry[e] = data;
  end

  // output stage
  fmd_out_port u_port (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .in_valid(~empty),
    .in_data(entry[read_pointer[3:0]]),
    .in_ready(port_ready),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data)
  );

  assert property (@(posedge clk) disable iff (!rst_n) used <= 5'd16);
  assert property (@(posedge clk) disable iff (!rst_n) push |-> !full);

endmodule

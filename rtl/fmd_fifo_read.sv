// Sample FIFO read half on clk_core
module fmd_fifo_read (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rst_fe_n,
  input  logic [4:0] write_gray,
  input  logic       discard,
  input  logic       rd_pop,
  output logic       rd_valid,
  output logic [3:0] pop_addr,
  output logic [4:0] read_gray,
  output logic       read_live
);

  // A front-end reset reaches this half as a synchronous clear. Its
  // synchronizer is one stage shorter than the pointer's, so the clear is
  // in force no later than the first pointer value changed by that reset.
  fmd_sync #(.STAGES(2), .BITS(1)) u_fe_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(rst_fe_n),
    .q(read_live)
  );

  logic [4:0] write_gray_sync;

  fmd_sync #(.STAGES(3), .BITS(5)) u_write_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(write_gray),
    .q(write_gray_sync)
  );

  // read pointer
  logic [4:0] read_bin;
  logic [4:0] read_bin_next;
  logic empty;
  logic pop;

  assign empty = (read_gray == write_gray_sync);
  assign rd_valid = read_live & ~empty & ~discard;
  assign pop = read_live & ~empty & (discard | rd_pop);
  assign pop_addr = read_bin[3:0];
  assign read_bin_next = read_bin + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (!read_live) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  assert property (@(posedge clk) !read_live |-> !rd_valid);

endmodule

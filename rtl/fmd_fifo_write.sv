// Sample FIFO write half on clk_fe
module fmd_fifo_write (
  input  logic       clk,
  input  logic       rst_fe_n,
  input  logic       rst_core_n,
  input  logic       test_mode,
  input  logic       fe_valid,
  input  logic [4:0] read_gray,
  input  logic       read_live,
  output logic       push,
  output logic [3:0] push_addr,
  output logic [4:0] write_gray
);

  // both resets clear this half, released on clk_fe
  logic rst_n;

  fmd_reset_sync u_reset (
    .clk(clk),
    .rst_n(rst_fe_n & rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_n)
  );

  // read side pointer and state
  logic [4:0] read_gray_sync;
  logic read_live_sync;

  fmd_sync #(.STAGES(2), .BITS(5)) u_read_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(read_gray),
    .q(read_gray_sync)
  );

  fmd_sync #(.STAGES(2), .BITS(1)) u_live_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(read_live),
    .q(read_live_sync)
  );

  // write pointer
  logic [4:0] write_bin;
  logic [4:0] write_bin_next;
  logic full;

  assign full = (write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]});
  assign push = fe_valid & read_live_sync & ~full;
  assign push_addr = write_bin[3:0];
  assign write_bin_next = write_bin + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // occupancy as seen from this side
  logic [4:0] read_bin_sync;
  logic [4:0] used;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      read_bin_sync[i] = ^(read_gray_sync >> i);
    end
  end

  assign used = write_bin - read_bin_sync;

  assert property (@(posedge clk) disable iff (!rst_n) used <= 5'd16);
  assert property (@(posedge clk) disable iff (!rst_n) push |-> !full);
  assert property (@(posedge clk) !rst_n |-> !push);

endmodule

// Sample FIFO from clk_fe to clk_core
//
// A 16-entry asynchronous FIFO with Gray pointers. Both halves take both
// resets, so the pointers are always cleared together. The write half is
// reset asynchronously by either reset, and the read half sees the front-end
// reset only as a synchronous clear. The head word is shown on rd_data, and
// with discard set the read half drains the FIFO itself.
module fmd_fe_fifo (
  input  logic        clk_fe,
  input  logic        rst_fe_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_core_sync_n,
  input  logic        test_mode,
  input  logic        fe_valid,
  input  logic [13:0] fe_i,
  input  logic [13:0] fe_q,
  input  logic        discard,
  output logic        rd_valid,
  output logic [27:0] rd_data,
  input  logic        rd_pop
);

  logic       push;
  logic [3:0] push_addr;
  logic [4:0] write_gray;
  logic [3:0] pop_addr;
  logic [4:0] read_gray;
  logic       read_live;

  fmd_fifo_write u_write (
    .clk(clk_fe),
    .rst_fe_n(rst_fe_n),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .fe_valid(fe_valid),
    .read_gray(read_gray),
    .read_live(read_live),
    .push(push),
    .push_addr(push_addr),
    .write_gray(write_gray)
  );

  fmd_fifo_read u_read (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .rst_fe_n(rst_fe_n),
    .write_gray(write_gray),
    .discard(discard),
    .rd_pop(rd_pop),
    .rd_valid(rd_valid),
    .pop_addr(pop_addr),
    .read_gray(read_gray),
    .read_live(read_live)
  );

  // storage, written on clk_fe and read through the synchronized pointer
  // Each entry has its own clock gate, open only in the cycle that writes it.
  logic [27:0] entry [16];
  logic [15:0] entry_write;
  logic [15:0] gclk_entry;

  for (genvar e = 0; e < 16; e++) begin : g_entry
    assign entry_write[e] = push & (push_addr == 4'(e));

    fmd_clock_gate u_gate (.clk(clk_fe), .enable(entry_write[e]), .test_mode(test_mode), .gclk(gclk_entry[e]));

    logic [27:0] data;

    always_ff @(posedge gclk_entry[e]) begin
      data <= {fe_i, fe_q};
    end

    assign entry[e] = data;
  end

  assign rd_data = entry[pop_addr];

endmodule

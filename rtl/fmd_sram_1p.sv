// Single-port SRAM with input registers and read capture at the pin edge
module fmd_sram_1p #(
  parameter int WORDS = 64,
  parameter int BITS = 64,
  parameter int ID = 0,
  localparam int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                               clk,
  input  logic                               mem_hold,
  input  logic                               test_mode,
  input  logic                               clk_core,
  input  logic                               unit_clock_enable,
  input  logic                               req,
  input  logic                               we,
  input  logic [ADDR_BITS-1:0]               addr,
  input  logic [BITS-1:0]                    wdata,
  output logic [BITS-1:0]                    rdata,
  input  logic [fmd_pkg::BIST_BUS_BITS-1:0]  bist_bus,
  output logic [63:0]                        bist_q
);

  import fmd_pkg::*;

  // The interface registers carry no reset. A core reset is asserted
  // asynchronously, and a cleared address or enable flop would change the
  // macro inputs inside its hold window and could disturb stored words.
  logic                 men_q;
  logic                 wen_q;
  logic                 ren_q;
  logic [ADDR_BITS-1:0] addr_q;
  logic [BITS-1:0]      din_q;
  logic                 bist_en_q;
  logic                 bist_men_q;
  logic                 bist_wen_q;
  logic                 bist_ren_q;
  logic [ADDR_BITS-1:0] bist_addr_q;
  logic [BITS-1:0]      bist_din_q;
  logic                 bist_read_d1;
  logic                 bist_read_d2;
  logic                 bist_read_d3;
  logic [BITS-1:0]      dout;
  logic [BITS-1:0]      rdata_q;

  // memory test request for this macro
  logic bist_hit;
  assign bist_hit = (bist_bus[BIST_SEL_LSB +: 4] == 4'(ID));

  // register clocks
  // The address register loads only with a request, write data only with a write, the read
  // register only after a read, and the memory test registers only while the bus is open (memory
  // test and core reset). Data registers have a gate for each 16 bits, so that each gate's
  // registers lie close together along the macro's pin edge.
  localparam int SLICE = 16;
  localparam int SLICES = BITS / SLICE;

  logic write;
  logic read_done;
  logic gclk_access;
  logic gclk_bist;

  assign write = req & we;

  fmd_clock_gate u_gate_access (.clk(clk_core), .enable(unit_clock_enable & req), .test_mode(test_mode), .gclk(gclk_access));
  fmd_clock_gate u_gate_bist (.clk(clk_core), .enable(unit_clock_enable & bist_bus[BIST_OPEN_BIT]), .test_mode(test_mode), .gclk(gclk_bist));

  // enables: REN and WEN go with MEN, so a request in the cycle in which the hold begins raises
  // none of them, and the memory test raises them only on the macro that it selects
  always_ff @(posedge clk) begin
    men_q <= req & ~mem_hold;
    wen_q <= write & ~mem_hold;
    ren_q <= req & ~we & ~mem_hold;
    read_done <= (men_q & ren_q) | (bist_men_q & bist_ren_q);
    bist_read_d1 <= bist_hit & bist_bus[BIST_RE_BIT];
    bist_read_d2 <= bist_read_d1;
    bist_read_d3 <= bist_read_d2;
  end

  // address
  always_ff @(posedge gclk_access) begin
    addr_q <= addr;
  end

  // memory test controls
  always_ff @(posedge gclk_bist) begin
    bist_en_q <= bist_bus[BIST_EN_BIT];
    bist_men_q <= bist_hit & (bist_bus[BIST_WE_BIT] | bist_bus[BIST_RE_BIT]);
    bist_wen_q <= bist_hit & bist_bus[BIST_WE_BIT];
    bist_ren_q <= bist_hit & bist_bus[BIST_RE_BIT];
    bist_addr_q <= bist_bus[BIST_ADDR_LSB +: ADDR_BITS];
  end

  // write data, memory test data and read capture, a gate for each slice
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic [SLICE-1:0] write_data;
    logic [SLICE-1:0] test_data;
    logic [SLICE-1:0] read_data;
    logic             gclk_write;
    logic             gclk_bist_data;
    logic             gclk_read;

    fmd_clock_gate u_gate_write (.clk(clk_core), .enable(unit_clock_enable & write), .test_mode(test_mode), .gclk(gclk_write));
    fmd_clock_gate u_gate_bist (.clk(clk_core), .enable(unit_clock_enable & bist_bus[BIST_OPEN_BIT]), .test_mode(test_mode), .gclk(gclk_bist_data));
    fmd_clock_gate u_gate_read (.clk(clk_core), .enable(unit_clock_enable & read_done), .test_mode(test_mode), .gclk(gclk_read));

    always_ff @(posedge gclk_write) begin
      write_data <= wdata[SLICE*slice +: SLICE];
    end

    always_ff @(posedge gclk_bist_data) begin
      test_data <= bist_bus[BIST_WDATA_LSB + SLICE*slice +: SLICE];
    end

    always_ff @(posedge gclk_read) begin
      read_data <= dout[SLICE*slice +: SLICE];
    end

    assign din_q[SLICE*slice +: SLICE] = write_data;
    assign bist_din_q[SLICE*slice +: SLICE] = test_data;
    assign rdata_q[SLICE*slice +: SLICE] = read_data;
  end

  assign rdata = rdata_q;
  assign bist_q = bist_read_d3 ? 64'(rdata_q) : 64'd0;

  // macro
  generate
    if (WORDS == 256 && BITS == 16) begin : g_256x16
      RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(men_q), .A_WEN(wen_q), .A_REN(ren_q),
        .A_ADDR(addr_q), .A_DIN(din_q), .A_DLY(1'b1), .A_DOUT(dout), .A_BM({BITS{1'b1}}),
        .A_BIST_CLK(clk), .A_BIST_EN(bist_en_q), .A_BIST_MEN(bist_men_q),
        .A_BIST_WEN(bist_wen_q), .A_BIST_REN(bist_ren_q), .A_BIST_ADDR(bist_addr_q),
        .A_BIST_DIN(bist_din_q), .A_BIST_BM({BITS{1'b1}})
      );
    end else if (WORDS == 64 && BITS == 64) begin : g_64x64
      RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(men_q), .A_WEN(wen_q), .A_REN(ren_q),
        .A_ADDR(addr_q), .A_DIN(din_q), .A_DLY(1'b1), .A_DOUT(dout), .A_BM({BITS{1'b1}}),
        .A_BIST_CLK(clk), .A_BIST_EN(bist_en_q), .A_BIST_MEN(bist_men_q),
        .A_BIST_WEN(bist_wen_q), .A_BIST_REN(bist_ren_q), .A_BIST_ADDR(bist_addr_q),
        .A_BIST_DIN(bist_din_q), .A_BIST_BM({BITS{1'b1}})
      );
    end else if (WORDS == 256 && BITS == 64) begin : g_256x64
      RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(men_q), .A_WEN(wen_q), .A_REN(ren_q),
        .A_ADDR(addr_q), .A_DIN(din_q), .A_DLY(1'b1), .A_DOUT(dout), .A_BM({BITS{1'b1}}),
        .A_BIST_CLK(clk), .A_BIST_EN(bist_en_q), .A_BIST_MEN(bist_men_q),
        .A_BIST_WEN(bist_wen_q), .A_BIST_REN(bist_ren_q), .A_BIST_ADDR(bist_addr_q),
        .A_BIST_DIN(bist_din_q), .A_BIST_BM({BITS{1'b1}})
      );
    end
  endgenerate

  // no access next to a BIST_EN edge; the registers start unknown in four-state simulation
  assert property (@(posedge clk) !$isunknown({bist_en_q, $past(bist_en_q)}) && $changed(bist_en_q) |-> !(men_q | bist_men_q) && !$past(men_q | bist_men_q));

endmodule

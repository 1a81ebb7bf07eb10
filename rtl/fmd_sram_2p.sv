// Two-port SRAM with input registers and read capture at the pin edge; port B only reads
module fmd_sram_2p #(
  parameter int WORDS = 256,
  parameter int BITS = 32,
  parameter int ID = 0,
  localparam int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                               clk,
  input  logic                               mem_hold,
  input  logic                               test_mode,
  input  logic                               clk_core,
  input  logic                               unit_clock_enable,
  input  logic                               a_req,
  input  logic                               a_we,
  input  logic [ADDR_BITS-1:0]               a_addr,
  input  logic [BITS-1:0]                    a_wdata,
  output logic [BITS-1:0]                    a_rdata,
  input  logic                               b_req,
  input  logic [ADDR_BITS-1:0]               b_addr,
  output logic [BITS-1:0]                    b_rdata,
  input  logic [fmd_pkg::BIST_BUS_BITS-1:0]  bist_bus,
  output logic [63:0]                        bist_q
);

  import fmd_pkg::*;

  // No reset on the interface registers, as in fmd_sram_1p.
  logic                 a_men_q;
  logic                 a_wen_q;
  logic                 a_ren_q;
  logic [ADDR_BITS-1:0] a_addr_q;
  logic [BITS-1:0]      a_din_q;
  logic                 b_men_q;
  logic                 b_ren_q;
  logic [ADDR_BITS-1:0] b_addr_q;
  logic                 bist_en_q;
  logic                 bist_a_men_q;
  logic                 bist_b_men_q;
  logic                 bist_a_wen_q;
  logic                 bist_a_ren_q;
  logic                 bist_b_wen_q;
  logic                 bist_b_ren_q;
  logic [ADDR_BITS-1:0] bist_addr_q;
  logic [BITS-1:0]      bist_din_q;
  logic                 bist_read_a_d1;
  logic                 bist_read_a_d2;
  logic                 bist_read_a_d3;
  logic                 bist_read_b_d1;
  logic                 bist_read_b_d2;
  logic                 bist_read_b_d3;
  logic [BITS-1:0]      a_dout;
  logic [BITS-1:0]      b_dout;
  logic [BITS-1:0]      a_rdata_q;
  logic [BITS-1:0]      b_rdata_q;

  // memory test request, on the port that bist_port selects
  logic bist_hit;
  logic bist_access;
  logic bist_on_b;
  assign bist_hit = (bist_bus[BIST_SEL_LSB +: 4] == 4'(ID));
  assign bist_access = bist_hit & (bist_bus[BIST_WE_BIT] | bist_bus[BIST_RE_BIT]);
  assign bist_on_b = bist_bus[BIST_PORT_BIT];

  // register clocks
  // As in the single-port wrapper: address registers load with a request, write data with a
  // write, read registers after a read, memory test registers while the bus is open, and data
  // registers have a gate for each 16 bits.
  localparam int SLICE = 16;
  localparam int SLICES = BITS / SLICE;

  logic a_write;
  logic a_read_done;
  logic b_read_done;
  logic gclk_a_access;
  logic gclk_b_access;
  logic gclk_bist;

  assign a_write = a_req & a_we;

  fmd_clock_gate u_gate_a_access (.clk(clk_core), .enable(unit_clock_enable & a_req), .test_mode(test_mode), .gclk(gclk_a_access));
  fmd_clock_gate u_gate_b_access (.clk(clk_core), .enable(unit_clock_enable & b_req), .test_mode(test_mode), .gclk(gclk_b_access));
  fmd_clock_gate u_gate_bist (.clk(clk_core), .enable(unit_clock_enable & bist_bus[BIST_OPEN_BIT]), .test_mode(test_mode), .gclk(gclk_bist));

  // enables: as in the single-port wrapper, REN and WEN go with MEN, and the memory test raises
  // them only on the port of the macro that it selects
  always_ff @(posedge clk) begin
    a_men_q <= a_req & ~mem_hold;
    a_wen_q <= a_write & ~mem_hold;
    a_ren_q <= a_req & ~a_we & ~mem_hold;
    b_men_q <= b_req & ~mem_hold;
    b_ren_q <= b_req & ~mem_hold;
    a_read_done <= (a_men_q & a_ren_q) | (bist_a_men_q & bist_a_ren_q);
    b_read_done <= (b_men_q & b_ren_q) | (bist_b_men_q & bist_b_ren_q);
    bist_read_a_d1 <= bist_hit & bist_bus[BIST_RE_BIT] & ~bist_on_b;
    bist_read_a_d2 <= bist_read_a_d1;
    bist_read_a_d3 <= bist_read_a_d2;
    bist_read_b_d1 <= bist_hit & bist_bus[BIST_RE_BIT] & bist_on_b;
    bist_read_b_d2 <= bist_read_b_d1;
    bist_read_b_d3 <= bist_read_b_d2;
  end

  // addresses
  always_ff @(posedge gclk_a_access) begin
    a_addr_q <= a_addr;
  end

  always_ff @(posedge gclk_b_access) begin
    b_addr_q <= b_addr;
  end

  // memory test controls
  always_ff @(posedge gclk_bist) begin
    bist_en_q <= bist_bus[BIST_EN_BIT];
    bist_a_men_q <= bist_access & ~bist_on_b;
    bist_b_men_q <= bist_access & bist_on_b;
    bist_a_wen_q <= bist_hit & bist_bus[BIST_WE_BIT] & ~bist_on_b;
    bist_a_ren_q <= bist_hit & bist_bus[BIST_RE_BIT] & ~bist_on_b;
    bist_b_wen_q <= bist_hit & bist_bus[BIST_WE_BIT] & bist_on_b;
    bist_b_ren_q <= bist_hit & bist_bus[BIST_RE_BIT] & bist_on_b;
    bist_addr_q <= bist_bus[BIST_ADDR_LSB +: ADDR_BITS];
  end

  // write data, memory test data and read captures, a gate for each slice
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic [SLICE-1:0] a_write_data;
    logic [SLICE-1:0] test_data;
    logic [SLICE-1:0] a_read_data;
    logic [SLICE-1:0] b_read_data;
    logic             gclk_a_write;
    logic             gclk_bist_data;
    logic             gclk_a_read;
    logic             gclk_b_read;

    fmd_clock_gate u_gate_a_write (.clk(clk_core), .enable(unit_clock_enable & a_write), .test_mode(test_mode), .gclk(gclk_a_write));
    fmd_clock_gate u_gate_bist (.clk(clk_core), .enable(unit_clock_enable & bist_bus[BIST_OPEN_BIT]), .test_mode(test_mode), .gclk(gclk_bist_data));
    fmd_clock_gate u_gate_a_read (.clk(clk_core), .enable(unit_clock_enable & a_read_done), .test_mode(test_mode), .gclk(gclk_a_read));
    fmd_clock_gate u_gate_b_read (.clk(clk_core), .enable(unit_clock_enable & b_read_done), .test_mode(test_mode), .gclk(gclk_b_read));

    always_ff @(posedge gclk_a_write) begin
      a_write_data <= a_wdata[SLICE*slice +: SLICE];
    end

    always_ff @(posedge gclk_bist_data) begin
      test_data <= bist_bus[BIST_WDATA_LSB + SLICE*slice +: SLICE];
    end

    always_ff @(posedge gclk_a_read) begin
      a_read_data <= a_dout[SLICE*slice +: SLICE];
    end

    always_ff @(posedge gclk_b_read) begin
      b_read_data <= b_dout[SLICE*slice +: SLICE];
    end

    assign a_din_q[SLICE*slice +: SLICE] = a_write_data;
    assign bist_din_q[SLICE*slice +: SLICE] = test_data;
    assign a_rdata_q[SLICE*slice +: SLICE] = a_read_data;
    assign b_rdata_q[SLICE*slice +: SLICE] = b_read_data;
  end

  assign a_rdata = a_rdata_q;
  assign b_rdata = b_rdata_q;
  assign bist_q = bist_read_a_d3 ? 64'(a_rdata_q) : bist_read_b_d3 ? 64'(b_rdata_q) : 64'd0;

  // macro
  generate
    if (WORDS == 256 && BITS == 32) begin : g_256x32
      RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(a_men_q), .A_WEN(a_wen_q), .A_REN(a_ren_q),
        .A_ADDR(a_addr_q), .A_DIN(a_din_q), .A_DLY(1'b1), .A_DOUT(a_dout), .A_BM({BITS{1'b1}}),
        .A_BIST_CLK(clk), .A_BIST_EN(bist_en_q), .A_BIST_MEN(bist_a_men_q),
        .A_BIST_WEN(bist_a_wen_q), .A_BIST_REN(bist_a_ren_q), .A_BIST_ADDR(bist_addr_q),
        .A_BIST_DIN(bist_din_q), .A_BIST_BM({BITS{1'b1}}),
        .B_CLK(clk), .B_MEN(b_men_q), .B_WEN(1'b0), .B_REN(b_ren_q),
        .B_ADDR(b_addr_q), .B_DIN({BITS{1'b0}}), .B_DLY(1'b1), .B_DOUT(b_dout), .B_BM({BITS{1'b1}}),
        .B_BIST_CLK(clk), .B_BIST_EN(bist_en_q), .B_BIST_MEN(bist_b_men_q),
        .B_BIST_WEN(bist_b_wen_q), .B_BIST_REN(bist_b_ren_q), .B_BIST_ADDR(bist_addr_q),
        .B_BIST_DIN(bist_din_q), .B_BIST_BM({BITS{1'b1}})
      );
    end
  endgenerate

  // no access next to a BIST_EN edge; the registers start unknown in four-state simulation
  assert property (@(posedge clk) !$isunknown({bist_en_q, $past(bist_en_q)}) && $changed(bist_en_q) |-> !(a_men_q | b_men_q | bist_a_men_q | bist_b_men_q) && !$past(a_men_q | b_men_q | bist_a_men_q | bist_b_men_q));

  // the macro has no collision logic: one address is never written and accessed on the other port together
  assert property (@(posedge clk) (a_men_q && b_men_q && a_wen_q) |-> (a_addr_q != b_addr_q));

endmodule

// SRAM enable monitor, bound into a testbench's build (bench-sram-pins, bench-extra).
//
// doc/plan.rst, Clock gating: a wrapper raises a macro's REN or WEN only in a cycle with an
// access, that is with MEN, and the memory test raises BIST_REN or BIST_WEN only with BIST_MEN
// on the macro and port that it selects. Each clock edge of every macro port is checked: with
// BIST_EN low, REN or WEN high needs MEN high; with BIST_EN high, BIST_REN or BIST_WEN high
// needs BIST_MEN high. The report, bound once into fmd, prints one summary line when the run
// ends, SRAM PINS PASS or SRAM PINS FAIL, and fails when a port broke the rule, when fewer or
// more ports than the block's 20 (15 macros, 5 of them with a port B) were bound, or when no
// edge was checked. The bench's verdict stays its own: a run passes only with both.

package fmd_sram_pins_pkg;
  localparam int EXPECTED_PORTS = 20;
  int ports = 0;
  longint edges = 0;
  longint accesses = 0;
  longint test_accesses = 0;
  longint bad = 0;
  longint test_bad = 0;
endpackage

module fmd_sram_pin_check #(
  parameter string PORT = "A"
) (
  input logic clk,
  input logic bist_en,
  input logic men,
  input logic wen,
  input logic ren,
  input logic bist_men,
  input logic bist_wen,
  input logic bist_ren
);
  import fmd_sram_pins_pkg::*;

  initial ports++;

  always @(posedge clk) begin
    edges++;
    if (!bist_en) begin
      if (men) begin
        accesses++;
      end
      if ((ren || wen) && !men) begin
        bad++;
        if (bad + test_bad <= 10) begin
          $display("SRAM PINS FAIL %0t: %m port %s has REN %b WEN %b with MEN low", $time, PORT, ren, wen);
        end
      end
    end else begin
      if (bist_men) begin
        test_accesses++;
      end
      if ((bist_ren || bist_wen) && !bist_men) begin
        test_bad++;
        if (bad + test_bad <= 10) begin
          $display("SRAM PINS FAIL %0t: %m port %s has BIST_REN %b BIST_WEN %b with BIST_MEN low", $time,
                   PORT, bist_ren, bist_wen);
        end
      end
    end
  end
endmodule

module fmd_sram_pins_report;
  import fmd_sram_pins_pkg::*;

  final begin
    string verdict;
    verdict = (ports == EXPECTED_PORTS && edges > 0 && bad == 0 && test_bad == 0) ? "PASS" : "FAIL";
    $display("SRAM PINS %s: %0d ports of %0d, %0d edges, %0d accesses, %0d memory test accesses, %0d enables without MEN, %0d memory test enables without BIST_MEN",
             verdict, ports, EXPECTED_PORTS, edges, accesses, test_accesses, bad, test_bad);
  end
endmodule

bind fmd fmd_sram_pins_report u_sram_pins_report ();

bind RM_IHPSG13_1P_256x16_c2_bm_bist fmd_sram_pin_check #(.PORT("A")) u_pins_a (
  .clk(A_CLK), .bist_en(A_BIST_EN), .men(A_MEN), .wen(A_WEN), .ren(A_REN),
  .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN));
bind RM_IHPSG13_1P_64x64_c2_bm_bist fmd_sram_pin_check #(.PORT("A")) u_pins_a (
  .clk(A_CLK), .bist_en(A_BIST_EN), .men(A_MEN), .wen(A_WEN), .ren(A_REN),
  .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN));
bind RM_IHPSG13_1P_256x64_c2_bm_bist fmd_sram_pin_check #(.PORT("A")) u_pins_a (
  .clk(A_CLK), .bist_en(A_BIST_EN), .men(A_MEN), .wen(A_WEN), .ren(A_REN),
  .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist fmd_sram_pin_check #(.PORT("A")) u_pins_a (
  .clk(A_CLK), .bist_en(A_BIST_EN), .men(A_MEN), .wen(A_WEN), .ren(A_REN),
  .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist fmd_sram_pin_check #(.PORT("B")) u_pins_b (
  .clk(B_CLK), .bist_en(B_BIST_EN), .men(B_MEN), .wen(B_WEN), .ren(B_REN),
  .bist_men(B_BIST_MEN), .bist_wen(B_BIST_WEN), .bist_ren(B_BIST_REN));

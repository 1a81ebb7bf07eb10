// Output hold monitor, bound into fmd by the release 1.2 benches (out-hold, bench-extra-v12)
//
// fmd interface, Output stream: while out_valid is low, out_data holds the last word offered, 0
// after a core reset. At each rising edge of clk_core with out_valid low, out_data must equal
// its value at the edge before, and a memory test entry is no exception. Every change is an
// $error, and the summary line at the end reads OUT HOLD PASS or OUT HOLD FAIL, which it also
// does when no edge with out_valid low was checked.
module fmd_out_hold (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        out_valid,
  input logic [39:0] out_data
);

  longint      checked = 0;
  longint      idle = 0;
  longint      changes = 0;
  logic [39:0] last_data;
  bit          have_last = 1'b0;
  bit          reset_seen = 1'b0;

  // A core reset clears out_data as it is asserted, between two edges, so the edge after a fall
  // of rst_core_n is not checked, nor any edge with rst_core_n low. The value at each of those
  // edges is still kept, and the edges after the release then check that out_data stays 0 until
  // a word is offered.
  always @(negedge rst_core_n) begin
    reset_seen = 1'b1;
  end

  always @(posedge clk_core) begin
    if (have_last && !reset_seen && rst_core_n === 1'b1) begin
      checked++;
      if (out_valid !== 1'b1) begin
        idle++;
        if (out_data !== last_data) begin
          changes++;
          $error("OUT HOLD FAIL %0.1f ns: out_data changed from 0x%010h to 0x%010h with out_valid low",
                 $realtime, last_data, out_data);
        end
      end
    end
    last_data = out_data;
    have_last = 1'b1;
    reset_seen = 1'b0;
  end

  final begin
    string verdict;
    verdict = (idle > 0 && changes == 0) ? "PASS" : "FAIL";
    $display("OUT HOLD %s: %0d edges checked, %0d with out_valid low, %0d changes of out_data with out_valid low",
             verdict, checked, idle, changes);
  end

endmodule

bind fmd fmd_out_hold u_out_hold (
  .clk_core(clk_core), .rst_core_n(rst_core_n), .out_valid(out_valid), .out_data(out_data));

// Workload trace for the power tables, written when +trace=FILE is given
module fmd_power_trace;
  string file;

  // The simulator writes every traced signal whatever the scope, so the testbench's are in the file too.
  initial begin
    if ($value$plusargs("trace=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, fmd_tb.dut);
    end
  end
endmodule

bind fmd_tb fmd_power_trace u_power_trace();

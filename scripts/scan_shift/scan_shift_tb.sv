// Scan shift through every chain of the fmd netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 16;

  // tester clock on all three clock ports, 20 MHz
  logic tester_clock = 1'b0;

  always #25 tester_clock = ~tester_clock;

  // Shift mode and inactive resets are driven from variables, not
  // constants, so that the simulator keeps the functional logic.
  logic scan_enable = 1'b1;
  logic test_enable = 1'b1;
  logic reset_n = 1'b1;
  logic functional_input = 1'b0;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic out_valid;
  logic [39:0] out_data;
  logic [63:0] bist_rdata;

  fmd dut (
    .clk_core(tester_clock),
    .clk_fe(tester_clock),
    .clk_reg(tester_clock),
    .rst_core_n(reset_n),
    .rst_fe_n(reset_n),
    .rst_reg_n(reset_n),
    .fe_valid(functional_input),
    .fe_i({14{functional_input}}),
    .fe_q({14{functional_input}}),
    .reg_req(functional_input),
    .reg_we(functional_input),
    .reg_addr({12{functional_input}}),
    .reg_wdata({32{functional_input}}),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .out_valid(out_valid),
    .out_ready(functional_input),
    .out_data(out_data),
    .bist_en(functional_input),
    .bist_sel({4{functional_input}}),
    .bist_port(functional_input),
    .bist_addr({8{functional_input}}),
    .bist_we(functional_input),
    .bist_re(functional_input),
    .bist_wdata({64{functional_input}}),
    .bist_rdata(bist_rdata),
    .scan_en(scan_enable),
    .test_mode(test_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain lengths and inversions from the netlist trace
  int length [CHAINS];
  int invert [CHAINS];
  bit pattern [CHAINS][];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int cycles;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan shift: no length for chain %0d", chain);
      end
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, invert[chain])) begin
        $fatal(1, "scan shift: no inversion for chain %0d", chain);
      end
    end

    // pattern of length + 16 bits, then as many again to flush it out
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] lfsr;
      lfsr = 32'hACE1_0000 ^ (32'h9E37_79B9 * (chain + 1));
      pattern[chain] = new[2 * length[chain] + EXTRA_BITS];
      foreach (pattern[chain][bit_index]) begin
        pattern[chain][bit_index] = lfsr[0];
        lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
      end
      if (pattern[chain].size() > cycles) begin
        cycles = pattern[chain].size();
      end
    end

    // Each negative edge first checks scan_out against the bit shifted in
    // length cycles before, then drives the next bit.
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge tester_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int age;
        age = cycle - length[chain];
        if (age >= 0 && age < length[chain] + EXTRA_BITS) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][age] ^ invert[chain][0])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 4) begin
              $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], pattern[chain][age] ^ invert[chain][0]);
            end
          end
        end
        scan_in[chain] = cycle < pattern[chain].size() ? pattern[chain][cycle] : 1'b0;
      end
    end

    // results
    begin
      int passed;
      int failed;
      passed = 0;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (mismatches[chain] == 0 && compared[chain] == length[chain] + EXTRA_BITS) begin
          passed++;
        end else begin
          failed++;
        end
        $display("scan shift: chain %0d  %5d flops  %5d bits compared  %5d mismatches", chain,
                 length[chain], compared[chain], mismatches[chain]);
      end
      $display("scan shift: %0d cycles at 50 ns", cycles);
      $display("%0d passed, %0d failed", passed, failed);
      if (failed != 0) begin
        $fatal(1, "scan shift: %0d chains failed", failed);
      end
    end
    $finish;
  end

endmodule

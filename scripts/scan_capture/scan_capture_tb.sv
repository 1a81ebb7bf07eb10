// Scan capture on the fmd netlist: load by shift, one capture pulse, unload by shift
`timescale 1ns / 1ps

module scan_capture_tb;

  localparam int CHAINS = 8;

  // tester clock on all three clock ports, 20 MHz
  logic tester_clock = 1'b0;

  always #25 tester_clock = ~tester_clock;

  logic scan_enable = 1'b1;
  logic test_enable = 1'b1;
  logic reset_n = 1'b1;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // functional inputs, new pseudo-random values for each loaded state
  logic        fe_valid;
  logic [13:0] fe_i;
  logic [13:0] fe_q;
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        out_ready;
  logic        bist_en;
  logic [3:0]  bist_sel;
  logic        bist_port;
  logic [7:0]  bist_addr;
  logic        bist_we;
  logic        bist_re;
  logic [63:0] bist_wdata;

  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        out_valid;
  logic [39:0] out_data;
  logic [63:0] bist_rdata;

  fmd dut (
    .clk_core(tester_clock),
    .clk_fe(tester_clock),
    .clk_reg(tester_clock),
    .rst_core_n(reset_n),
    .rst_fe_n(reset_n),
    .rst_reg_n(reset_n),
    .fe_valid(fe_valid),
    .fe_i(fe_i),
    .fe_q(fe_q),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_port(bist_port),
    .bist_addr(bist_addr),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_wdata(bist_wdata),
    .bist_rdata(bist_rdata),
    .scan_en(scan_enable),
    .test_mode(test_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // STATES, CYCLES and the probes of every gate enable, flop input and flop state
  `include "probes.svh"

  logic [CHAINS-1:0] load_bits [STATES * CYCLES];
  bit unload [CHAINS][CYCLES];
  logic [31:0] lfsr = 32'h5EED_0001;

  function automatic logic [191:0] random_bits();
    logic [191:0] bits;
    for (int index = 0; index < 192; index++) begin
      bits[index] = lfsr[0];
      lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
    end
    return bits;
  endfunction

  initial begin
    string load_file;
    string dump_file;
    int dump;

    if (!$value$plusargs("load=%s", load_file) || !$value$plusargs("dump=%s", dump_file)) begin
      $fatal(1, "scan capture: +load= and +dump= are needed");
    end
    $readmemb(load_file, load_bits);
    dump = $fopen(dump_file, "w");
    if (dump == 0) begin
      $fatal(1, "scan capture: cannot write %s", dump_file);
    end
    {fe_valid, fe_i, fe_q, reg_req, reg_we, reg_addr, reg_wdata, out_ready, bist_en, bist_sel, bist_port,
     bist_addr, bist_we, bist_re, bist_wdata} = '0;

    // Each pass shifts in state s while it shifts out the capture of state
    // s - 1; the last pass only unloads.
    for (int state = 0; state <= STATES; state++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        @(negedge tester_clock);
        scan_enable = 1'b1;
        for (int chain = 0; chain < CHAINS; chain++) begin
          unload[chain][cycle] = scan_out[chain];
        end
        scan_in = state < STATES ? load_bits[state * CYCLES + cycle] : '0;
        if (cycle == 0 && state < STATES) begin
          logic [191:0] bits;
          bits = random_bits();
          {fe_valid, fe_i, fe_q, reg_req, reg_we, reg_addr, reg_wdata, out_ready, bist_en, bist_sel, bist_port,
           bist_addr, bist_we, bist_re, bist_wdata} = bits[155:0];
        end
      end
      if (state > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          $fwrite(dump, "unload %0d %0d ", state - 1, chain);
          for (int cycle = 0; cycle < CYCLES; cycle++) begin
            $fwrite(dump, "%0d", unload[chain][cycle]);
          end
          $fwrite(dump, "\n");
        end
      end
      if (state == STATES) begin
        break;
      end

      // capture cycle: scan_en falls after the last shift edge, the probes
      // are read 5 ns before the capture edge
      @(negedge tester_clock);
      scan_enable = 1'b0;
      #20;
      $fwrite(dump, "probe %0d ", state);
      for (int index = 0; index < PROBES; index++) begin
        $fwrite(dump, "%0d", probe[index]);
      end
      $fwrite(dump, "\n");
      @(posedge tester_clock);
    end
    $fclose(dump);
    $display("scan capture: %0d states, %0d cycles at 50 ns", STATES, (STATES + 1) * CYCLES + STATES);
    $finish;
  end

endmodule

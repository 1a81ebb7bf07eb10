// Unit bench: memory test access, entry and exit, clear sequence
`timescale 1ns/1ps
module tb_bist;

  import fmd_pkg::*;

  logic clk = 1'b0;

  always #3.65 clk = ~clk;

  logic        rst_core_n = 1'b0;
  logic        rst_n;
  logic        bist_en = 1'b0;
  logic [3:0]  bist_sel = '0;
  logic        bist_port = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic        bist_we = 1'b0;
  logic        bist_re = 1'b0;
  logic [63:0] bist_wdata = '0;
  logic [63:0] bist_rdata;
  logic [BIST_BUS_BITS-1:0] bist_bus;
  logic [63:0] bist_q;
  logic        mem_hold;
  logic        bist_active;
  logic        run_clear;
  logic        clear_active;
  logic [7:0]  clear_addr;

  fmd_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_core_n),
    .test_mode(1'b0),
    .rst_sync_n(rst_n)
  );

  fmd_bist dut (.*, .test_mode(1'b0));

  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Model of the wrappers and macros at the contract's timing: bus registered
  // at n+1, macro at n+2, capture at n+3, bist_q valid until n+4.
  logic [63:0] memory [15][256];
  logic [BIST_BUS_BITS-1:0] bus_q;
  logic [63:0] dout;
  logic [63:0] rdata_q;
  logic read_d1;
  logic read_d2;
  logic functional_req;
  logic men_q;
  logic bist_men_q;
  logic dp_clear_q;

  function automatic logic [63:0] width_mask(input int id);
    if (id <= ID_HIST2 || id == ID_BIN0 || id == ID_BIN1) begin
      return 64'h0000_0000_FFFF_FFFF;
    end
    if (id >= ID_COEF0 && id <= ID_COEF2) begin
      return 64'h0000_0000_0000_FFFF;
    end
    return '1;
  endfunction

  function automatic logic [7:0] address_mask(input int id);
    if (id == ID_XFORM0 || id == ID_XFORM1 || id == ID_LOOP0 || id == ID_LOOP1) begin
      return 8'h3F;
    end
    return 8'hFF;
  endfunction

  int sel_q;

  assign sel_q = int'(bus_q[BIST_SEL_LSB +: 4]);

  always @(posedge clk) begin
    bus_q <= bist_bus;
    dp_clear_q <= bist_active | clear_active;
    men_q <= functional_req & ~mem_hold;
    bist_men_q <= (bist_bus[BIST_WE_BIT] | bist_bus[BIST_RE_BIT]) & (bist_bus[BIST_SEL_LSB +: 4] != 4'd15);
    if (bus_q[BIST_EN_BIT] && bist_men_q) begin
      if (bus_q[BIST_WE_BIT]) begin
        memory[sel_q][bus_q[BIST_ADDR_LSB +: 8] & address_mask(sel_q)] <= bus_q[63:0] & width_mask(sel_q);
      end else begin
        dout <= memory[sel_q][bus_q[BIST_ADDR_LSB +: 8] & address_mask(sel_q)];
      end
    end
    read_d1 <= bus_q[BIST_RE_BIT] && sel_q != 15;
    read_d2 <= read_d1;
    rdata_q <= dout;
  end

  assign bist_q = read_d2 ? rdata_q : 64'd0;

  // datapath requests while running, clear writes while clearing; none in core reset, where the units are held
  always @(negedge clk) begin
    functional_req = ($urandom_range(0, 1) == 1 && rst_core_n && !dp_clear_q && !(bist_active | clear_active)) || clear_active;
  end

  // no access at a macro edge next to a BIST_EN change
  logic bist_en_pin;
  logic bist_en_pin_last;
  logic access_last;
  logic access_now;
  logic bist_en_pin_prior;
  int   pin_changes = 0;
  int   edge_count = 0;

  always @(posedge clk) begin
    edge_count++;
  end

  assign bist_en_pin = bus_q[BIST_EN_BIT];

  always @(negedge clk) begin
    access_now = men_q | bist_men_q;
    if (bist_en_pin !== bist_en_pin_last) begin
      pin_changes++;
      check(!access_now && !access_last, "access next to a BIST_EN change");
    end else if (access_now && bist_en_pin_last !== bist_en_pin_prior) begin
      check(1'b0, "access in the cycle after a BIST_EN change");
    end
    bist_en_pin_prior = bist_en_pin_last;
    bist_en_pin_last = bist_en_pin;
    access_last = access_now;
  end

  // stimulus, driven at the falling edge
  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic request(input bit we, input bit re, input int id, input bit port, input int addr, input logic [63:0] data);
    bist_we = we;
    bist_re = re;
    bist_sel = 4'(id);
    bist_port = port;
    bist_addr = 8'(addr);
    bist_wdata = data;
    @(negedge clk);
    bist_we = 1'b0;
    bist_re = 1'b0;
  endtask

  task automatic read_check(input int id, input bit port, input int addr, input logic [63:0] expected, input string what);
    logic [63:0] previous;
    int n;
    request(1'b0, 1'b1, id, port, addr, 64'd0);
    n = edge_count;
    previous = bist_rdata;
    while (edge_count < n + 4) @(negedge clk);
    check(bist_rdata === previous, $sformatf("%s: bist_rdata held until edge n+5", what));
    @(negedge clk);
    check(bist_rdata === expected, $sformatf("%s: read %h, expected %h", what, bist_rdata, expected));
  endtask

  // edge numbers of the sequencer's steps
  int e0;
  int rise_edge;
  int n0;
  logic [63:0] pattern;

  localparam int CLEAR = 0;
  localparam int ACTIVE = 1;
  localparam int MACRO_TEST = 2;

  function automatic logic watched(input int which);
    case (which)
      CLEAR: return clear_active;
      ACTIVE: return bist_active;
      default: return bist_bus[BIST_EN_BIT];
    endcase
  endfunction

  task automatic wait_for(input string what, input int which, input logic level, output int at);
    int limit;
    limit = edge_count + 2000;
    while (watched(which) !== level && edge_count < limit) @(negedge clk);
    at = edge_count;
    check(watched(which) === level, $sformatf("%s reached", what));
  endtask

  int at;
  int clear_start;
  int clear_addresses;
  logic [7:0] expect_addr;

  initial begin
    void'($urandom(3));
    for (int id = 0; id < 15; id++) begin
      for (int a = 0; a < 256; a++) begin
        memory[id][a] = {32'(id), 32'(a)} & width_mask(id);
      end
    end

    // clear sequence after reset release
    idle_cycles(10);
    rst_core_n = 1'b1;
    rise_edge = edge_count;
    wait_for("clear after reset", CLEAR, 1'b1, at);
    check(at - rise_edge == 3, $sformatf("clear sequence starts after edge %0d of the release, expected 3", at - rise_edge));
    clear_start = at;
    clear_addresses = 0;
    expect_addr = 8'd0;
    while (clear_active) begin
      check(clear_addr == expect_addr, "clear address sequence");
      expect_addr++;
      clear_addresses++;
      @(negedge clk);
    end
    check(clear_addresses == 256, $sformatf("clear sequence of %0d cycles", clear_addresses));
    check(!mem_hold && !bist_active && !bist_bus[BIST_EN_BIT], "idle after the clear sequence");

    // entry, edges counted as seen at the falling edge after them
    idle_cycles(17);
    bist_en = 1'b1;
    e0 = edge_count + 1;
    wait_for("bist_active", ACTIVE, 1'b1, at);
    check(at == e0 + 1, $sformatf("bist_active at E%0d, expected E1", at - e0));
    check(mem_hold, "mem_hold at E1");
    check(!bist_bus[BIST_EN_BIT], "BIST_EN low at E1");
    @(negedge clk);
    check(bist_bus[BIST_EN_BIT], "BIST_EN set on the bus at E2");
    request(1'b1, 1'b0, ID_DEC1, 1'b0, 9, 64'hDEAD_0003);
    check(edge_count == e0 + 3, "write sampled at E3");
    request(1'b1, 1'b0, ID_DEC1, 1'b0, 10, 64'hDEAD_0004);
    check(edge_count == e0 + 4, "write sampled at E4");
    idle_cycles(4);
    read_check(ID_DEC1, 1'b0, 9, {32'(ID_DEC1), 32'd9}, "access at E3 ignored");
    read_check(ID_DEC1, 1'b0, 10, 64'hDEAD_0004, "access at E4 honoured");

    // every macro, both ports of the two-port ones
    for (int id = 0; id < 15; id++) begin
      pattern = {$urandom, $urandom};
      request(1'b1, 1'b0, id, 1'b0, 200, pattern);
      read_check(id, 1'b0, 200, pattern & width_mask(id), $sformatf("macro %0d port A", id));
      read_check(id, 1'b1, 200, pattern & width_mask(id), $sformatf("macro %0d port B", id));
      request(1'b1, 1'b0, id, 1'b1, 77, ~pattern);
      read_check(id, 1'b0, 77, ~pattern & width_mask(id), $sformatf("macro %0d written on port B", id));
    end
    read_check(15, 1'b0, 3, 64'd0, "no macro at ID 15");

    // back-to-back reads, one result per cycle five edges behind
    for (int a = 0; a < 8; a++) begin
      request(1'b1, 1'b0, ID_BIN0, 1'b0, a, 64'(32'h1000 + a));
    end
    n0 = edge_count + 1;
    fork
      for (int a = 0; a < 8; a++) begin
        request(1'b0, 1'b1, ID_BIN0, 1'b1, a, 64'd0);
      end
      begin
        while (edge_count < n0 + 5) @(negedge clk);
        for (int a = 0; a < 8; a++) begin
          check(bist_rdata == 64'(32'h1000 + a), $sformatf("streamed read %0d at edge n+5", a));
          @(negedge clk);
        end
      end
    join

    // write then read of one address in the next cycle, other port
    request(1'b1, 1'b0, ID_HIST1, 1'b0, 33, 64'h5555_AAAA);
    read_check(ID_HIST1, 1'b1, 33, 64'h5555_AAAA, "read after write in the next cycle");

    // write and read together is a write
    request(1'b1, 1'b1, ID_LOOP0, 1'b0, 5, 64'h0123_4567_89AB_CDEF);
    n0 = edge_count;
    pattern = bist_rdata;
    idle_cycles(6);
    check(bist_rdata === pattern, "write with read is not a read");
    read_check(ID_LOOP0, 1'b0, 5, 64'h0123_4567_89AB_CDEF, "write with read writes");

    // exit, with the last honoured access at X0-1
    request(1'b0, 1'b1, ID_DEC2, 1'b0, 1, 64'd0);
    check(bist_bus[BIST_RE_BIT], "read at X0-1 honoured");
    bist_en = 1'b0;
    e0 = edge_count + 1;
    @(negedge clk);
    check(!bist_bus[BIST_RE_BIT], "no access at X0");
    wait_for("BIST_EN falls", MACRO_TEST, 1'b0, at);
    check(at == e0 + 2, $sformatf("BIST_EN falls on the bus at X%0d, expected X2", at - e0));
    wait_for("clear after exit", CLEAR, 1'b1, at);
    check(at == e0 + 4, $sformatf("clear sequence starts at X%0d, expected X4", at - e0));
    check(run_clear && !mem_hold && !bist_active, "run_clear, mem_hold and bist_active at X4");
    check(bist_rdata == {32'(ID_DEC2), 32'd1}, "last read before exit returned");
    @(negedge clk);
    check(!run_clear, "run_clear is one cycle");

    // memory test requested during the clear sequence waits for its end
    bist_en = 1'b1;
    wait_for("clear ends", CLEAR, 1'b0, at);
    check(!bist_active, "no entry during the clear sequence");
    @(negedge clk);
    check(bist_active, "entry right after the clear sequence");

    // core reset during memory test, with reads in flight
    idle_cycles(6);
    fork
      repeat (10) begin
        request(1'b0, 1'b1, $urandom_range(0, 14), 1'b0, $urandom_range(0, 255), 64'd0);
      end
      begin
        idle_cycles(3);
        #(2.0);
        rst_core_n = 1'b0;
      end
    join
    bist_en = 1'b0;
    check(!bist_active && !mem_hold && !clear_active, "core reset ends memory test");
    idle_cycles(10);
    rst_core_n = 1'b1;
    wait_for("clear after reset", CLEAR, 1'b1, at);
    wait_for("clear ends", CLEAR, 1'b0, at);

    // a short bist_en pulse completes the entry, then exits
    idle_cycles(5);
    bist_en = 1'b1;
    @(negedge clk);
    bist_en = 1'b0;
    wait_for("short pulse entry", ACTIVE, 1'b1, at);
    wait_for("short pulse exit", CLEAR, 1'b1, at);
    check(pin_changes >= 6, $sformatf("BIST_EN changed %0d times at the macros", pin_changes));

    $display("tb_bist: %0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #(200_000);
    $display("tb_bist: time-out");
    $display("tb_bist: 0 passed, 1 failed");
    $finish;
  end

endmodule

// Unit bench: output stream, back-pressure, drops, flush and reset
`timescale 1ns/1ps
module tb_out;

  import fmd_pkg::*;

  logic clk = 1'b0;

  always #3.65 clk = ~clk;

  logic        rst_core_n = 1'b0;
  logic        rst_n;
  logic        flush = 1'b0;
  logic [47:0] station_enable = '1;
  logic        audio_valid = 1'b0;
  logic [5:0]  audio_station = '0;
  logic [15:0] audio_left = '0;
  logic [15:0] audio_right = '0;
  logic        rds_valid = 1'b0;
  logic [5:0]  rds_station = '0;
  logic [15:0] rds_block = '0;
  logic [2:0]  rds_offset = '0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [39:0] out_data;
  logic        drop;

  fmd_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_core_n),
    .test_mode(1'b0),
    .rst_sync_n(rst_n)
  );

  fmd_out dut (.*, .test_mode(1'b0));

  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Words sent with their input edge, and drops matched to the word of two
  // edges before.
  logic [39:0] sent [$];
  int          sent_edge [$];
  int          edge_count = 0;
  int          received = 0;
  int          dropped = 0;
  int          flushed = 0;
  logic [39:0] held_data;
  logic        held = 1'b0;

  always @(posedge clk) begin
    edge_count++;
  end

  // outputs checked at the falling edge, inputs driven there
  always @(negedge clk) begin
    if (drop) begin
      dropped++;
      for (int i = sent.size() - 1; i >= 0; i--) begin
        if (sent_edge[i] == edge_count - 1) begin
          sent.delete(i);
          sent_edge.delete(i);
          break;
        end
      end
    end
    if (!rst_n) begin
      check(!out_valid, "out_valid low in reset");
    end
    if (held && rst_n && !flush) begin
      check(out_valid && out_data == held_data, "word held until taken");
    end
    held = out_valid && !out_ready && !flush;
    held_data = out_data;
  end

  always @(posedge clk) begin
    if (out_valid && out_ready && rst_n) begin
      if (sent.size() == 0) begin
        check(1'b0, $sformatf("word %h not sent", out_data));
      end else begin
        check(out_data == sent[0], $sformatf("word %h, expected %h", out_data, sent[0]));
        void'(sent.pop_front());
        void'(sent_edge.pop_front());
      end
      received++;
    end
  end

  task automatic send_audio(input int station, input logic [15:0] left, input logic [15:0] right);
    audio_valid = 1'b1;
    audio_station = 6'(station);
    audio_left = left;
    audio_right = right;
    if (station_enable[station]) begin
      sent.push_back({KIND_AUDIO, 6'(station), left, right});
      sent_edge.push_back(edge_count + 1);
    end
    @(negedge clk);
    audio_valid = 1'b0;
  endtask

  task automatic send_rds(input int station, input logic [2:0] offset, input logic [15:0] block);
    rds_valid = 1'b1;
    rds_station = 6'(station);
    rds_offset = offset;
    rds_block = block;
    if (station_enable[station]) begin
      sent.push_back({KIND_RDS, 6'(station), 13'd0, offset, block});
      sent_edge.push_back(edge_count + 1);
    end
    @(negedge clk);
    rds_valid = 1'b0;
  endtask

  int n;

  initial begin
    void'($urandom(9));
    repeat (4) @(negedge clk);
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk);

    // burst-like traffic with random ready
    fork
      begin
        for (int k = 0; k < 400; k++) begin
          send_audio(k % 48, 16'($urandom), 16'($urandom));
          if (k % 3 == 0) begin
            send_rds(k % 48, 3'($urandom_range(0, 4)), 16'($urandom));
          end
          repeat ($urandom_range(0, 6)) @(negedge clk);
        end
      end
      begin
        repeat (4000) begin
          out_ready = ($urandom_range(0, 3) != 0);
          @(negedge clk);
        end
      end
    join
    out_ready = 1'b1;
    repeat (40) @(negedge clk);
    check(sent.size() == 0, $sformatf("%0d words left over", sent.size()));
    $display("random traffic: %0d words received, %0d dropped", received, dropped);

    // back-pressure: 18 words kept, the rest dropped and counted
    out_ready = 1'b0;
    received = 0;
    dropped = 0;
    for (int k = 0; k < 25; k++) begin
      send_audio(5, 16'(k), 16'(~k));
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    check(dropped == 7, $sformatf("%0d words dropped at a full stream, expected 7", dropped));
    out_ready = 1'b1;
    repeat (30) @(negedge clk);
    check(received == 18, $sformatf("%0d words kept, expected 18", received));

    // full rate at full ready
    out_ready = 1'b0;
    received = 0;
    for (int k = 0; k < 10; k++) begin
      send_rds(9, 3'd2, 16'(k));
    end
    repeat (3) @(negedge clk);
    out_ready = 1'b1;
    n = edge_count;
    while (received < 10 && edge_count < n + 40) @(negedge clk);
    check(edge_count - n == 10, $sformatf("ten words in %0d cycles", edge_count - n));

    // disabled stations are discarded, not dropped
    station_enable = '0;
    station_enable[3] = 1'b1;
    dropped = 0;
    received = 0;
    for (int k = 0; k < 48; k++) begin
      send_audio(k, 16'(k), 16'(k));
    end
    repeat (10) @(negedge clk);
    check(received == 1 && dropped == 0, "only the enabled station is sent");
    station_enable = '1;

    // flush in mid-traffic
    out_ready = 1'b0;
    for (int k = 0; k < 12; k++) begin
      send_audio(k, 16'(k), 16'(k));
    end
    flush = 1'b1;
    @(negedge clk);
    check(!out_valid, "out_valid low the edge after flush");
    repeat (5) @(negedge clk);
    check(!out_valid, "out_valid held low during flush");
    flush = 1'b0;
    sent.delete();
    sent_edge.delete();
    repeat (3) @(negedge clk);
    check(!out_valid, "stream empty after flush");
    out_ready = 1'b1;

    // core reset in mid-traffic
    for (int k = 0; k < 6; k++) begin
      send_audio(k, 16'(k), 16'(k));
    end
    out_ready = 1'b0;
    send_audio(1, 16'd1, 16'd1);
    #(1.0);
    rst_core_n = 1'b0;
    #(0.1);
    check(!out_valid, "out_valid low at once in reset");
    sent.delete();
    sent_edge.delete();
    repeat (5) @(negedge clk);
    rst_core_n = 1'b1;
    repeat (5) @(negedge clk);
    check(!out_valid, "stream empty after reset");
    out_ready = 1'b1;
    send_audio(2, 16'd7, 16'd8);
    repeat (4) @(negedge clk);
    check(sent.size() == 0, "first word after reset sent");

    $display("tb_out: %0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #(200_000);
    $display("tb_out: time-out");
    $display("tb_out: 0 passed, 1 failed");
    $finish;
  end

endmodule

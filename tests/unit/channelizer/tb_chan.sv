// Unit bench: fmd_polyphase, fmd_xform and fmd_binbuf driven from a sample stream
module tb_chan #(parameter int TAPS = 6);

  localparam int MAX_SAMPLES = 32 * 64;
  localparam int FIFO_DEPTH = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic dp_clear = 1'b0;
  logic clear_active = 1'b0;
  logic [7:0] clear_addr = '0;
  logic running = 1'b0;

  always #5 clk = ~clk;

  // stimulus
  logic [27:0] samples [MAX_SAMPLES];
  logic [15:0] coefs [256];
  logic [5:0]  station_bins [48];
  logic [287:0] station_bin;
  int sample_count;
  int frames;

  initial begin
    string dir;
    if (!$value$plusargs("dir=%s", dir)) begin
      $fatal(1, "no +dir");
    end
    if (!$value$plusargs("samples=%d", sample_count)) begin
      $fatal(1, "no +samples");
    end
    $readmemh({dir, "/samples.hex"}, samples);
    $readmemh({dir, "/coefs.hex"}, coefs);
    $readmemh({dir, "/bins.hex"}, station_bins);
    frames = sample_count / 32;
  end

  always_comb begin
    for (int s = 0; s < 48; s++) begin
      station_bin[6 * s +: 6] = station_bins[s];
    end
  end

  // units
  logic        fifo_valid;
  logic [27:0] fifo_data;
  logic        fifo_pop;
  logic        coef_req = 1'b0;
  logic        coef_we = 1'b0;
  logic [7:0]  coef_index = '0;
  logic [15:0] coef_wdata = '0;
  logic        coef_ack;
  logic [15:0] coef_rdata;
  logic        path_valid;
  logic [5:0]  path_index;
  logic [31:0] path_re;
  logic [31:0] path_im;
  logic        frame_done;
  logic        bin_valid;
  logic [5:0]  bin_index;
  logic [15:0] bin_re;
  logic [15:0] bin_im;
  logic        block_done;
  logic        group_start;
  logic [2:0]  group;
  logic        sample_req = 1'b0;
  logic [2:0]  sample_slot = '0;
  logic [2:0]  sample_age = '0;
  logic [31:0] sample_data;
  logic [fmd_pkg::BIST_BUS_BITS-1:0] bist_bus;

  // memory test idle; its register clocks open in reset, as the sequencer does
  always_comb begin
    bist_bus = '0;
    bist_bus[fmd_pkg::BIST_OPEN_BIT] = ~rst_n;
  end
  logic [63:0] bist_q_poly;
  logic [63:0] bist_q_xform;
  logic [63:0] bist_q_bin;

  fmd_polyphase #(.TAPS(TAPS)) u_poly (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .clk_core(clk), .unit_clock_enable(1'b1), .dp_clear(dp_clear), .mem_hold(1'b0), .running(running),
    .clear_active(clear_active), .clear_addr(clear_addr),
    .fifo_valid(fifo_valid), .fifo_data(fifo_data), .fifo_pop(fifo_pop),
    .coef_req(coef_req), .coef_we(coef_we), .coef_index(coef_index), .coef_wdata(coef_wdata),
    .coef_ack(coef_ack), .coef_rdata(coef_rdata),
    .path_valid(path_valid), .path_index(path_index), .path_re(path_re), .path_im(path_im),
    .frame_done(frame_done), .bist_bus(bist_bus), .bist_q(bist_q_poly)
  );

  fmd_xform u_xform (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .clk_core(clk), .unit_clock_enable(1'b1), .dp_clear(dp_clear), .mem_hold(1'b0),
    .path_valid(path_valid), .path_index(path_index), .path_re(path_re), .path_im(path_im),
    .frame_done(frame_done),
    .bin_valid(bin_valid), .bin_index(bin_index), .bin_re(bin_re), .bin_im(bin_im),
    .block_done(block_done), .bist_bus(bist_bus), .bist_q(bist_q_xform)
  );

  fmd_binbuf u_binbuf (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .clk_core(clk), .unit_clock_enable(1'b1), .dp_clear(dp_clear), .mem_hold(1'b0),
    .clear_active(clear_active), .clear_addr(clear_addr),
    .bin_valid(bin_valid), .bin_index(bin_index), .bin_re(bin_re), .bin_im(bin_im),
    .block_done(block_done), .station_bin(station_bin),
    .group_start(group_start), .group(group),
    .sample_req(sample_req), .sample_slot(sample_slot), .sample_age(sample_age), .sample_data(sample_data),
    .bist_bus(bist_bus), .bist_q(bist_q_bin)
  );

  // sample FIFO at 12.8 MS/s against the 137 MHz core clock
  logic [27:0] queue [$];
  int next_sample = 0;
  int arrival = 0;
  int max_depth = 0;

  // The head is shown by nonblocking assignment, so that registers behind clock gates sample it
  // before the edge that pops it, as ungated ones do.
  initial begin
    fifo_valid = 1'b0;
    fifo_data = '0;
  end

  always @(posedge clk) begin
    if (running) begin
      if (fifo_pop) begin
        void'(queue.pop_front());
      end
      arrival = arrival + 128;
      if (arrival >= 1370) begin
        arrival = arrival - 1370;
        if (next_sample < sample_count) begin
          queue.push_back(samples[next_sample]);
          next_sample++;
        end
      end
      if (queue.size() > max_depth) begin
        max_depth = queue.size();
      end
      if (queue.size() > FIFO_DEPTH) begin
        $error("sample FIFO overflow");
      end
    end
    fifo_valid <= (queue.size() != 0);
    fifo_data <= (queue.size() != 0) ? queue[0] : '0;
  end

  // logs
  int path_frame = 0;
  int bin_frame = 0;
  int group_frame = 0;

  always @(posedge clk) begin
    if (path_valid) begin
      $display("P %0d %0d %0d %0d", path_frame, path_index, $signed(path_re), $signed(path_im));
    end
    if (frame_done) begin
      path_frame++;
    end
    if (bin_valid) begin
      $display("B %0d %0d %0d %0d", bin_frame, bin_index, $signed(bin_re), $signed(bin_im));
    end
    if (block_done) begin
      bin_frame++;
    end
  end

  // discriminator reads: six bursts of eight samples, one every six cycles, 54 cycles a burst
  int disc_cycle = -1;
  int disc_frame = 0;
  logic       read_valid [4];
  logic [2:0] read_slot [4];
  logic [2:0] read_age [4];
  int         read_frame [4];

  always @(posedge clk) begin
    int offset;
    if (group_start) begin
      if (group != 3'(group_frame % 8)) begin
        $error("group %0d for frame %0d", group, group_frame);
      end
      disc_cycle = 0;
      disc_frame = group_frame;
      group_frame++;
    end else if (disc_cycle >= 0) begin
      disc_cycle++;
    end
    sample_req <= 1'b0;
    offset = disc_cycle - 2;
    if (disc_cycle >= 2 && offset < 6 * 54 && (offset % 54) < 48 && (offset % 6) == 0) begin
      sample_req <= 1'b1;
      sample_slot <= 3'(offset / 54);
      sample_age <= 3'((offset % 54) / 6);
    end
  end

  always @(posedge clk) begin
    read_valid[0] <= sample_req;
    read_slot[0] <= sample_slot;
    read_age[0] <= sample_age;
    read_frame[0] <= disc_frame;
    for (int i = 1; i < 4; i++) begin
      read_valid[i] <= read_valid[i - 1];
      read_slot[i] <= read_slot[i - 1];
      read_age[i] <= read_age[i - 1];
      read_frame[i] <= read_frame[i - 1];
    end
  end

  // data is valid in the third cycle after the request, sampled here at its end
  always @(posedge clk) begin
    if (read_valid[2]) begin
      $display("G %0d %0d %0d %0d %0d", read_frame[2], read_slot[2], read_age[2],
               $signed(sample_data[31:16]), $signed(sample_data[15:0]));
    end
  end

  // host coefficient access
  task automatic coef_access(input logic write, input int index, input logic [15:0] value, output logic [15:0] data);
    @(negedge clk);
    coef_req = 1'b1;
    coef_we = write;
    coef_index = 8'(index);
    coef_wdata = value;
    do begin
      @(posedge clk);
      data = coef_rdata;
    end while (!coef_ack);
    @(negedge clk);
    coef_req = 1'b0;
  endtask

  initial begin
    logic [15:0] data;
    int cycles;
    int errors;
    errors = 0;

    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // clear sequence
    @(negedge clk);
    dp_clear = 1'b1;
    clear_active = 1'b1;
    for (int a = 0; a < 256; a++) begin
      clear_addr = 8'(a);
      @(negedge clk);
    end
    clear_active = 1'b0;
    dp_clear = 1'b0;

    // coefficients, then a read-back of every one
    for (int n = 0; n < 32 * TAPS; n++) begin
      coef_access(1'b1, n, coefs[n], data);
    end
    for (int n = 0; n < 32 * TAPS; n++) begin
      coef_access(1'b0, n, '0, data);
      if (data !== coefs[n]) begin
        $error("coefficient %0d reads %h, written %h", n, data, coefs[n]);
        errors++;
      end
    end

    // run, with host reads against the running filter
    @(negedge clk);
    running = 1'b1;
    cycles = 0;
    while (group_frame < frames && cycles < 400 * frames + 2000) begin
      if (cycles % 97 == 0) begin
        coef_access(1'b0, (cycles / 97) % (32 * TAPS), '0, data);
        if (data !== coefs[(cycles / 97) % (32 * TAPS)]) begin
          $error("coefficient read while running: %h", data);
          errors++;
        end
        cycles += 5;
      end else begin
        @(negedge clk);
        cycles++;
      end
    end
    repeat (400) @(negedge clk);
    $display("FIFO depth %0d", max_depth);
    if (group_frame < frames) begin
      $error("only %0d of %0d groups", group_frame, frames);
      errors++;
    end
    $display("END %0d", errors);
    $finish;
  end

endmodule

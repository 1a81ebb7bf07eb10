// Eight-block bin buffer and station group schedule
//
// Bins of frame m are written into block j = m mod 8 through port A. After block_done the six
// stations of group j have their oldest sample (block j+1) copied into a holding register,
// because the next frame overwrites that block while the group is still being read, and then
// group_start is raised. The discriminator reads ages 1 to 7 through port B and age 0 from the
// holding register, all with a latency of three cycles.
module fmd_binbuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clk_core,
  input  logic        unit_clock_enable,
  input  logic        dp_clear,
  input  logic        mem_hold,
  input  logic        clear_active,
  input  logic [7:0]  clear_addr,
  input  logic        bin_valid,
  input  logic [5:0]  bin_index,
  input  logic [15:0] bin_re,
  input  logic [15:0] bin_im,
  input  logic        block_done,
  input  logic [287:0] station_bin,
  output logic        group_start,
  output logic [2:0]  group,
  input  logic        sample_req,
  input  logic [2:0]  sample_slot,
  input  logic [2:0]  sample_age,
  output logic [31:0] sample_data,
  input  logic [fmd_pkg::BIST_BUS_BITS-1:0] bist_bus,
  output logic [63:0] bist_q
);

  localparam int SLOTS = 6;

  // copy sequence, counted in cycles after block_done
  localparam logic [3:0] COPY_READ_FIRST = 4'd2;
  localparam logic [3:0] COPY_READ_LAST = 4'd7;
  localparam logic [3:0] COPY_CAPTURE_FIRST = 4'd5;
  localparam logic [3:0] COPY_CAPTURE_LAST = 4'd10;
  localparam logic [3:0] COPY_LAST = 4'd10;

  // block sequencing
  logic [2:0] write_block;
  logic [3:0] copy_count;
  logic       copying;
  logic       group_active;

  assign copying = (copy_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_block <= '0;
      group <= '0;
      copy_count <= '0;
      group_start <= 1'b0;
      group_active <= 1'b0;
    end else if (dp_clear) begin
      write_block <= '0;
      group <= '0;
      copy_count <= '0;
      group_start <= 1'b0;
      group_active <= 1'b0;
    end else begin
      group_start <= (copy_count == COPY_LAST);
      if (block_done) begin
        write_block <= write_block + 3'd1;
        group <= write_block;
        copy_count <= 4'd1;
        group_active <= 1'b0;
      end else if (copying) begin
        copy_count <= (copy_count == COPY_LAST) ? 4'd0 : copy_count + 4'd1;
      end
      if (group_start) begin
        group_active <= 1'b1;
      end
    end
  end

  // copy reads of the oldest block through port A, one station a cycle
  logic       copy_read;
  logic [2:0] copy_read_slot;
  logic [35:0] copy_group_bins;
  logic [5:0] copy_bin;
  logic [2:0] oldest_block;
  logic [5:0] group_bin [SLOTS];

  assign copy_read = (copy_count >= COPY_READ_FIRST) && (copy_count <= COPY_READ_LAST);
  assign copy_read_slot = 3'(copy_count - COPY_READ_FIRST);
  assign copy_group_bins = station_bin[36 * group +: 36];

  always_comb begin
    case (copy_read_slot)
      3'd1: copy_bin = copy_group_bins[11:6];
      3'd2: copy_bin = copy_group_bins[17:12];
      3'd3: copy_bin = copy_group_bins[23:18];
      3'd4: copy_bin = copy_group_bins[29:24];
      3'd5: copy_bin = copy_group_bins[35:30];
      default: copy_bin = copy_group_bins[5:0];
    endcase
  end
  assign oldest_block = group + 3'd1;

  // group bins and holding copies are clocked only in their six cycles of each block
  logic gclk_copy;

  fmd_clock_gate u_gate_copy (.clk(clk_core), .enable(unit_clock_enable & copy_read), .test_mode(test_mode), .gclk(gclk_copy));

  always_ff @(posedge gclk_copy) begin
    group_bin[copy_read_slot] <= copy_bin;
  end

  // port A: the clear, bins of the frame, or the copy
  logic        bin_a_req [2];
  logic        bin_a_we;
  logic [7:0]  bin_a_addr;
  logic [31:0] bin_a_wdata;

  always_comb begin
    bin_a_we = 1'b1;
    bin_a_addr = {write_block[1:0], bin_index};
    bin_a_wdata = {bin_re, bin_im};
    bin_a_req[0] = bin_valid && !write_block[2];
    bin_a_req[1] = bin_valid && write_block[2];
    if (clear_active) begin
      bin_a_addr = clear_addr;
      bin_a_wdata = '0;
      bin_a_req[0] = 1'b1;
      bin_a_req[1] = 1'b1;
    end else if (copy_read) begin
      bin_a_we = 1'b0;
      bin_a_addr = {oldest_block[1:0], copy_bin};
      bin_a_req[0] = !oldest_block[2];
      bin_a_req[1] = oldest_block[2];
    end
  end

  // port B: discriminator reads, age a from block group + 1 + a
  logic [2:0] sample_block;
  logic       bin_b_req [2];
  logic [7:0] bin_b_addr;

  assign sample_block = group + 3'd1 + sample_age;
  assign bin_b_req[0] = sample_req && (sample_age != 3'd0) && !sample_block[2];
  assign bin_b_req[1] = sample_req && (sample_age != 3'd0) && sample_block[2];
  logic [5:0] sample_bin;

  // slots 6 and 7 do not exist and read slot 0
  always_comb begin
    case (sample_slot)
      3'd1: sample_bin = group_bin[1];
      3'd2: sample_bin = group_bin[2];
      3'd3: sample_bin = group_bin[3];
      3'd4: sample_bin = group_bin[4];
      3'd5: sample_bin = group_bin[5];
      default: sample_bin = group_bin[0];
    endcase
  end

  assign bin_b_addr = {sample_block[1:0], sample_bin};

  logic [31:0] bin_a_rdata [2];
  logic [31:0] bin_b_rdata [2];
  logic [63:0] bist_q_bin [2];

  fmd_sram_2p #(.WORDS(256), .BITS(32), .ID(fmd_pkg::ID_BIN0)) u_bin0 (
    .clk(clk), .mem_hold(mem_hold), .test_mode(test_mode), .clk_core(clk_core), .unit_clock_enable(unit_clock_enable),
    .a_req(bin_a_req[0]), .a_we(bin_a_we), .a_addr(bin_a_addr), .a_wdata(bin_a_wdata), .a_rdata(bin_a_rdata[0]),
    .b_req(bin_b_req[0]), .b_addr(bin_b_addr), .b_rdata(bin_b_rdata[0]),
    .bist_bus(bist_bus), .bist_q(bist_q_bin[0])
  );

  fmd_sram_2p #(.WORDS(256), .BITS(32), .ID(fmd_pkg::ID_BIN1)) u_bin1 (
    .clk(clk), .mem_hold(mem_hold), .test_mode(test_mode), .clk_core(clk_core), .unit_clock_enable(unit_clock_enable),
    .a_req(bin_a_req[1]), .a_we(bin_a_we), .a_addr(bin_a_addr), .a_wdata(bin_a_wdata), .a_rdata(bin_a_rdata[1]),
    .b_req(bin_b_req[1]), .b_addr(bin_b_addr), .b_rdata(bin_b_rdata[1]),
    .bist_bus(bist_bus), .bist_q(bist_q_bin[1])
  );

  assign bist_q = bist_q_bin[0] | bist_q_bin[1];

  // holding copy of age 0, captured three cycles after each copy read
  logic [31:0] holding [SLOTS];
  logic [2:0]  capture_slot;

  assign capture_slot = 3'(copy_count - COPY_CAPTURE_FIRST);

  logic capture;
  logic gclk_capture;

  assign capture = (copy_count >= COPY_CAPTURE_FIRST) && (copy_count <= COPY_CAPTURE_LAST);

  fmd_clock_gate u_gate_capture (.clk(clk_core), .enable(unit_clock_enable & capture), .test_mode(test_mode), .gclk(gclk_capture));

  always_ff @(posedge gclk_capture) begin
    holding[capture_slot] <= oldest_block[2] ? bin_a_rdata[1] : bin_a_rdata[0];
  end

  // sample data three cycles after the request
  logic       high_macro_pipe [3];
  logic       holding_pipe [3];
  logic [2:0] slot_pipe [3];

  always_ff @(posedge clk) begin
    high_macro_pipe[0] <= sample_block[2];
    holding_pipe[0] <= (sample_age == 3'd0);
    slot_pipe[0] <= sample_slot;
    for (int i = 1; i < 3; i++) begin
      high_macro_pipe[i] <= high_macro_pipe[i - 1];
      holding_pipe[i] <= holding_pipe[i - 1];
      slot_pipe[i] <= slot_pipe[i - 1];
    end
  end

  logic [31:0] held_sample;

  always_comb begin
    case (slot_pipe[2])
      3'd1: held_sample = holding[1];
      3'd2: held_sample = holding[2];
      3'd3: held_sample = holding[3];
      3'd4: held_sample = holding[4];
      3'd5: held_sample = holding[5];
      default: held_sample = holding[0];
    endcase
  end

  assign sample_data = holding_pipe[2] ? held_sample : (high_macro_pipe[2] ? bin_b_rdata[1] : bin_b_rdata[0]);

  // samples are read only while a group runs
  assert property (@(posedge clk) disable iff (!rst_n) sample_req |-> group_active);

  // While group j runs, bins go only to block j+1, whose age 0 samples are already held, so
  // no slot of ages 1 to 7 is overwritten.
  assert property (@(posedge clk) disable iff (!rst_n) (bin_valid && group_active) |-> (write_block == group + 3'd1));

endmodule

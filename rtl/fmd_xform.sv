// 64-point transform between the polyphase filter and the bin buffer
//
// Path values of a frame are written into one half of the ping-pong buffer, at address p or
// p xor 32 on odd frames, while the other half holds the previous frame. After frame_done the
// frame is transformed in two radix-8 passes through one streaming eight-point kernel. Pass 1
// alternates reads and in-place writes and applies the twiddles with one complex multiplier
// spread over two cycles. Pass 2 reads at full rate and sends the bins straight out.
module fmd_xform (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clk_core,
  input  logic        unit_clock_enable,
  input  logic        dp_clear,
  input  logic        mem_hold,
  input  logic        path_valid,
  input  logic [5:0]  path_index,
  input  logic [31:0] path_re,
  input  logic [31:0] path_im,
  input  logic        frame_done,
  output logic        bin_valid,
  output logic [5:0]  bin_index,
  output logic [15:0] bin_re,
  output logic [15:0] bin_im,
  output logic        block_done,
  input  logic [fmd_pkg::BIST_BUS_BITS-1:0] bist_bus,
  output logic [63:0] bist_q
);

  // schedule in steps from the cycle after frame_done
  localparam logic [7:0] PASS1_READ_END = 8'd127;
  localparam logic [7:0] PASS1_TICK_FIRST = 8'd3;
  localparam logic [7:0] PASS1_TICK_LAST = 8'd147;
  localparam logic [7:0] TWIDDLE_FIRST = 8'd21;
  localparam logic [7:0] PASS1_WRITE_FIRST = 8'd25;
  localparam logic [7:0] PASS1_WRITE_LAST = 8'd151;
  localparam logic [7:0] PASS2_READ_FIRST = 8'd152;
  localparam logic [7:0] PASS2_READ_END = 8'd216;
  localparam logic [7:0] PASS2_TICK_FIRST = 8'd155;
  localparam logic [7:0] PASS2_TICK_LAST = 8'd227;
  localparam logic [7:0] BIN_FIRST = 8'd165;
  localparam logic [7:0] BIN_LAST = 8'd228;
  localparam logic [7:0] BUSY_LAST = 8'd229;

  // T[r] = round(16384 exp(j 2 pi r / 64)) as {re, im}, for the products q0*k0 up to 49
  function automatic logic [31:0] twiddle(input logic [5:0] r);
    case (r)
      6'd0: twiddle = {16'sd16384, 16'sd0};
      6'd1: twiddle = {16'sd16305, 16'sd1606};
      6'd2: twiddle = {16'sd16069, 16'sd3196};
      6'd3: twiddle = {16'sd15679, 16'sd4756};
      6'd4: twiddle = {16'sd15137, 16'sd6270};
      6'd5: twiddle = {16'sd14449, 16'sd7723};
      6'd6: twiddle = {16'sd13623, 16'sd9102};
      6'd7: twiddle = {16'sd12665, 16'sd10394};
      6'd8: twiddle = {16'sd11585, 16'sd11585};
      6'd9: twiddle = {16'sd10394, 16'sd12665};
      6'd10: twiddle = {16'sd9102, 16'sd13623};
      6'd11: twiddle = {16'sd7723, 16'sd14449};
      6'd12: twiddle = {16'sd6270, 16'sd15137};
      6'd13: twiddle = {16'sd4756, 16'sd15679};
      6'd14: twiddle = {16'sd3196, 16'sd16069};
      6'd15: twiddle = {16'sd1606, 16'sd16305};
      6'd16: twiddle = {16'sd0, 16'sd16384};
      6'd17: twiddle = {-16'sd1606, 16'sd16305};
      6'd18: twiddle = {-16'sd3196, 16'sd16069};
      6'd19: twiddle = {-16'sd4756, 16'sd15679};
      6'd20: twiddle = {-16'sd6270, 16'sd15137};
      6'd21: twiddle = {-16'sd7723, 16'sd14449};
      6'd22: twiddle = {-16'sd9102, 16'sd13623};
      6'd23: twiddle = {-16'sd10394, 16'sd12665};
      6'd24: twiddle = {-16'sd11585, 16'sd11585};
      6'd25: twiddle = {-16'sd12665, 16'sd10394};
      6'd26: twiddle = {-16'sd13623, 16'sd9102};
      6'd27: twiddle = {-16'sd14449, 16'sd7723};
      6'd28: twiddle = {-16'sd15137, 16'sd6270};
      6'd29: twiddle = {-16'sd15679, 16'sd4756};
      6'd30: twiddle = {-16'sd16069, 16'sd3196};
      6'd31: twiddle = {-16'sd16305, 16'sd1606};
      6'd32: twiddle = {-16'sd16384, 16'sd0};
      6'd33: twiddle = {-16'sd16305, -16'sd1606};
      6'd34: twiddle = {-16'sd16069, -16'sd3196};
      6'd35: twiddle = {-16'sd15679, -16'sd4756};
      6'd36: twiddle = {-16'sd15137, -16'sd6270};
      6'd37: twiddle = {-16'sd14449, -16'sd7723};
      6'd38: twiddle = {-16'sd13623, -16'sd9102};
      6'd39: twiddle = {-16'sd12665, -16'sd10394};
      6'd40: twiddle = {-16'sd11585, -16'sd11585};
      6'd41: twiddle = {-16'sd10394, -16'sd12665};
      6'd42: twiddle = {-16'sd9102, -16'sd13623};
      6'd43: twiddle = {-16'sd7723, -16'sd14449};
      6'd44: twiddle = {-16'sd6270, -16'sd15137};
      6'd45: twiddle = {-16'sd4756, -16'sd15679};
      6'd46: twiddle = {-16'sd3196, -16'sd16069};
      6'd47: twiddle = {-16'sd1606, -16'sd16305};
      6'd48: twiddle = {16'sd0, -16'sd16384};
      6'd49: twiddle = {16'sd1606, -16'sd16305};
      default: twiddle = '0;
    endcase
  endfunction

  function automatic logic [2:0] reverse3(input logic [2:0] value);
    return {value[0], value[1], value[2]};
  endfunction

  // frame sequencing
  logic       fill_half;
  logic       busy;
  logic [7:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_half <= 1'b0;
      busy <= 1'b0;
      step <= '0;
    end else if (dp_clear) begin
      fill_half <= 1'b0;
      busy <= 1'b0;
      step <= '0;
    end else begin
      if (frame_done) begin
        fill_half <= ~fill_half;
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 8'd1;
        if (step == BUSY_LAST) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // pass 1 reads u[8*q1 + q0] at even steps, q1 fastest, and writes Z' in place at odd steps
  logic       pass1_read;
  logic       pass1_write;
  logic       pass2_read;
  logic [5:0] pass1_read_addr;
  logic [5:0] pass1_write_count;
  logic [5:0] pass1_write_addr;
  logic [5:0] pass2_read_addr;

  assign pass1_read = busy && !step[0] && (step < PASS1_READ_END);
  assign pass1_read_addr = {step[3:1], step[6:4]};
  assign pass1_write = busy && step[0] && (step >= PASS1_WRITE_FIRST) && (step <= PASS1_WRITE_LAST);
  assign pass1_write_count = 6'((step - PASS1_WRITE_FIRST) >> 1);
  assign pass1_write_addr = {reverse3(pass1_write_count[2:0]), pass1_write_count[5:3]};
  assign pass2_read = busy && (step >= PASS2_READ_FIRST) && (step < PASS2_READ_END);
  assign pass2_read_addr = 6'(step - PASS2_READ_FIRST);

  // ping-pong buffer, the fill half takes path values and the other half serves the transform
  logic        work_req;
  logic        work_we;
  logic [5:0]  work_addr;
  logic [63:0] work_wdata;
  logic [63:0] work_rdata;
  logic        half_req [2];
  logic        half_we [2];
  logic [5:0]  half_addr [2];
  logic [63:0] half_wdata [2];
  logic [63:0] half_rdata [2];
  logic [63:0] bist_q_half [2];
  logic signed [23:0] twiddled_re;
  logic signed [23:0] twiddled_im;

  assign work_req = pass1_read || pass1_write || pass2_read;
  assign work_we = pass1_write;
  assign work_addr = pass1_write ? pass1_write_addr : (pass2_read ? pass2_read_addr : pass1_read_addr);
  assign work_wdata = {{8{twiddled_re[23]}}, twiddled_re, {8{twiddled_im[23]}}, twiddled_im};
  assign work_rdata = fill_half ? half_rdata[0] : half_rdata[1];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (fill_half == 1'(h)) begin
        half_req[h] = path_valid;
        half_we[h] = 1'b1;
        half_addr[h] = {path_index[5] ^ fill_half, path_index[4:0]};
        half_wdata[h] = {path_re, path_im};
      end else begin
        half_req[h] = work_req;
        half_we[h] = work_we;
        half_addr[h] = work_addr;
        half_wdata[h] = work_wdata;
      end
    end
  end

  fmd_sram_1p #(.WORDS(64), .BITS(64), .ID(fmd_pkg::ID_XFORM0)) u_xform0 (
    .clk(clk), .mem_hold(mem_hold), .test_mode(test_mode), .clk_core(clk_core), .unit_clock_enable(unit_clock_enable),
    .req(half_req[0]), .we(half_we[0]), .addr(half_addr[0]), .wdata(half_wdata[0]), .rdata(half_rdata[0]),
    .bist_bus(bist_bus), .bist_q(bist_q_half[0])
  );

  fmd_sram_1p #(.WORDS(64), .BITS(64), .ID(fmd_pkg::ID_XFORM1)) u_xform1 (
    .clk(clk), .mem_hold(mem_hold), .test_mode(test_mode), .clk_core(clk_core), .unit_clock_enable(unit_clock_enable),
    .req(half_req[1]), .we(half_we[1]), .addr(half_addr[1]), .wdata(half_wdata[1]), .rdata(half_rdata[1]),
    .bist_bus(bist_bus), .bist_q(bist_q_half[1])
  );

  assign bist_q = bist_q_half[0] | bist_q_half[1];

  // kernel ticks every other step in pass 1 and every step in pass 2
  // Tick, phase and swap are registered a step ahead, because the kernel's adders sit right
  // behind them.
  logic       kernel_tick;
  logic [2:0] kernel_phase;
  logic       kernel_swap;
  logic signed [23:0] kernel_re;
  logic signed [23:0] kernel_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_tick <= 1'b0;
      kernel_phase <= '0;
      kernel_swap <= 1'b0;
    end else if (dp_clear) begin
      kernel_tick <= 1'b0;
      kernel_phase <= '0;
      kernel_swap <= 1'b0;
    end else begin
      kernel_tick <= busy && ((!step[0] && (step >= PASS1_TICK_FIRST - 8'd1) && (step < PASS1_TICK_LAST)) || ((step >= PASS2_TICK_FIRST - 8'd1) && (step < PASS2_TICK_LAST)));
      kernel_phase <= (step >= PASS2_TICK_FIRST - 8'd1) ? 3'(step - (PASS2_TICK_FIRST - 8'd1)) : step[3:1] - 3'd1;
      kernel_swap <= busy && step[0] && (step >= PASS1_TICK_FIRST) && (step <= PASS1_TICK_LAST);
    end
  end

  fmd_xform_kernel u_kernel (
    .clk(clk),
    .test_mode(test_mode),
    .clk_core(clk_core),
    .unit_clock_enable(unit_clock_enable),
    .tick(kernel_tick),
    .phase(kernel_phase),
    .swap(kernel_swap),
    .in_re(work_rdata[55:32]),
    .in_im(work_rdata[23:0]),
    .out_re(kernel_re),
    .out_im(kernel_im)
  );

  // twiddle T[q0*k0], looked up at the tick that delivers the kernel output, and swapped with
  // the kernel output in the step after so that both multipliers read registers
  logic [5:0] output_count;
  logic [2:0] output_q0;
  logic [2:0] output_k0;
  logic signed [15:0] twiddle_first;
  logic signed [15:0] twiddle_second;

  assign output_count = 6'((step - TWIDDLE_FIRST) >> 1);
  assign output_q0 = output_count[5:3];
  assign output_k0 = reverse3(output_count[2:0]);

  logic twiddle_lookup;
  logic gclk_twiddle;
  assign twiddle_lookup = kernel_tick && step[0] && (step <= PASS1_TICK_LAST);
  fmd_clock_gate u_gate_twiddle (
    .clk(clk_core), .enable(unit_clock_enable & (twiddle_lookup || kernel_swap)), .test_mode(test_mode), .gclk(gclk_twiddle)
  );

  always_ff @(posedge gclk_twiddle) begin
    if (twiddle_lookup) begin
      {twiddle_first, twiddle_second} <= twiddle(6'(output_q0 * output_k0));
    end else begin
      twiddle_first <= twiddle_second;
      twiddle_second <= twiddle_first;
    end
  end

  // complex multiply over two steps: Z re times T in the even step, Z im in the odd step
  logic signed [39:0] product_first;
  logic signed [39:0] product_second;
  logic signed [39:0] even_first;
  logic signed [39:0] even_second;
  logic signed [39:0] odd_first;
  logic signed [39:0] odd_second;
  logic signed [23:0] sum_re;
  logic signed [23:0] sum_im;

  assign product_first = kernel_re * twiddle_first;
  assign product_second = kernel_re * twiddle_second;

  // Pass 1 writes at odd steps 25 to 151 take the twiddled value of the step before, made
  // from the even product of two steps before and the odd product of one step before. These
  // registers load in that window only, since nothing else reads them.
  logic multiply_active;
  logic gclk_even;
  logic gclk_odd;

  assign multiply_active = busy && (step >= PASS1_WRITE_FIRST - 8'd3) && (step < PASS1_WRITE_LAST);
  fmd_clock_gate u_gate_even (.clk(clk_core), .enable(unit_clock_enable & (multiply_active && !step[0])), .test_mode(test_mode), .gclk(gclk_even));
  fmd_clock_gate u_gate_odd (.clk(clk_core), .enable(unit_clock_enable & (multiply_active && step[0])), .test_mode(test_mode), .gclk(gclk_odd));

  always_ff @(posedge gclk_odd) begin
    odd_first <= product_first;
    odd_second <= product_second;
  end

  always_ff @(posedge gclk_even) begin
    even_first <= product_first;
    even_second <= product_second;
  end

  assign sum_re = 24'((41'(even_first) - 41'(odd_first) + 41'sd8192) >>> 14);
  assign sum_im = 24'((41'(even_second) + 41'(odd_second) + 41'sd8192) >>> 14);

  always_ff @(posedge gclk_even) begin
    twiddled_re <= sum_re;
    twiddled_im <= sum_im;
  end

  // bins from pass 2, bin k0 + 8*k1 with k1 in bit-reversed order
  logic       bin_active;
  logic [5:0] bin_count;

  assign bin_active = busy && (step >= BIN_FIRST) && (step <= BIN_LAST);
  assign bin_count = 6'(step - BIN_FIRST);

  function automatic logic [15:0] saturate(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'h7fff;
    end
    if (value < -24'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  logic gclk_bin;
  fmd_clock_gate u_gate_bin (.clk(clk_core), .enable(unit_clock_enable & bin_active), .test_mode(test_mode), .gclk(gclk_bin));

  always_ff @(posedge gclk_bin) begin
    bin_re <= saturate(kernel_re);
    bin_im <= saturate(kernel_im);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      bin_index <= '0;
      block_done <= 1'b0;
    end else if (dp_clear) begin
      bin_valid <= 1'b0;
      bin_index <= '0;
      block_done <= 1'b0;
    end else begin
      bin_valid <= bin_active;
      if (bin_active) begin
        bin_index <= {reverse3(bin_count[2:0]), bin_count[5:3]};
      end
      block_done <= busy && (step == BUSY_LAST);
    end
  end

  // stored words are sign-extended to 32 bits
  assert property (@(posedge clk) disable iff (!rst_n)
    kernel_tick |-> (work_rdata[63:55] == {9{work_rdata[55]}}) && (work_rdata[31:23] == {9{work_rdata[23]}}));

  // a frame arrives only after the previous transform is done
  assert property (@(posedge clk) disable iff (!rst_n) frame_done |-> !busy);

endmodule

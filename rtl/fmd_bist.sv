// Memory test access and clear sequencer
//
// The port's request is registered onto bist_bus, which every SRAM wrapper
// registers again, and the selected wrapper's read data come back on bist_q.
// A sequencer moves the macros in and out of test: entry stops the datapath
// and holds the functional enables low before BIST_EN rises, and exit keeps
// every enable low around the falling BIST_EN before the clear sequence
// writes zero to all state words. The clear sequence also runs after reset.
module fmd_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        bist_en,
  input  logic [3:0]  bist_sel,
  input  logic        bist_port,
  input  logic [7:0]  bist_addr,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [63:0] bist_wdata,
  output logic [63:0] bist_rdata,
  output logic [fmd_pkg::BIST_BUS_BITS-1:0] bist_bus,
  input  logic [63:0] bist_q,
  output logic        mem_hold,
  output logic        bist_active,
  output logic        run_clear,
  output logic        clear_active,
  output logic [7:0]  clear_addr
);

  import fmd_pkg::*;

  typedef enum logic [2:0] {
    START,
    CLEAR,
    IDLE,
    HOLD,
    ENTER,
    TEST,
    LEAVE,
    QUIET
  } state_t;

  state_t state;
  logic   enable_seen;
  logic   settle;

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= START;
      enable_seen <= 1'b0;
      settle <= 1'b0;
      mem_hold <= 1'b0;
      bist_active <= 1'b0;
      run_clear <= 1'b0;
      clear_active <= 1'b0;
      clear_addr <= '0;
    end else begin
      enable_seen <= bist_en;
      run_clear <= 1'b0;
      case (state)
        START: begin
          clear_active <= 1'b1;
          clear_addr <= '0;
          state <= CLEAR;
        end
        CLEAR: begin
          clear_addr <= clear_addr + 8'd1;
          if (clear_addr == 8'd255) begin
            clear_active <= 1'b0;
            state <= IDLE;
          end
        end
        IDLE: begin
          if (enable_seen) begin
            bist_active <= 1'b1;
            mem_hold <= 1'b1;
            state <= HOLD;
          end
        end
        HOLD: begin
          state <= ENTER;
        end
        ENTER: begin
          state <= TEST;
        end
        TEST: begin
          if (!enable_seen) begin
            state <= LEAVE;
          end
        end
        LEAVE: begin
          settle <= 1'b0;
          state <= QUIET;
        end
        default: begin
          settle <= 1'b1;
          if (settle) begin
            mem_hold <= 1'b0;
            bist_active <= 1'b0;
            run_clear <= 1'b1;
            clear_active <= 1'b1;
            clear_addr <= '0;
            state <= CLEAR;
          end
        end
      endcase
    end
  end

  // BIST_EN is set one cycle after the functional enables are held, and
  // cleared one cycle after the last access leaves the bus. Its flop is reset
  // synchronously: an asynchronous clear would drop BIST_EN at the macros
  // next to an access still in their input registers.
  logic macro_test;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_test <= 1'b0;
    end else if (state == HOLD) begin
      macro_test <= 1'b1;
    end else if (state == LEAVE) begin
      macro_test <= 1'b0;
    end
  end

  // request register
  logic        honour;
  logic        bus_we;
  logic        bus_re;
  logic [3:0]  bus_sel;
  logic        bus_port;
  logic [7:0]  bus_addr;
  logic [63:0] bus_wdata;

  assign honour = (state == TEST) & enable_seen & bist_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_we <= 1'b0;
      bus_re <= 1'b0;
      bus_sel <= '0;
      bus_port <= 1'b0;
    end else begin
      bus_we <= honour & bist_we;
      bus_re <= honour & bist_re & ~bist_we;
      bus_sel <= bist_sel;
      bus_port <= bist_port;
    end
  end

  // address and write data load only with an honoured request
  logic gclk_request;

  fmd_clock_gate u_gate_request (.clk(clk), .enable(honour), .test_mode(test_mode), .gclk(gclk_request));

  always_ff @(posedge gclk_request) begin
    bus_addr <= bist_addr;
    bus_wdata <= bist_wdata;
  end

  always_comb begin
    bist_bus = '0;
    bist_bus[BIST_OPEN_BIT] = mem_hold | ~rst_n;
    bist_bus[BIST_EN_BIT] = macro_test;
    bist_bus[BIST_SEL_LSB +: 4] = bus_sel;
    bist_bus[BIST_PORT_BIT] = bus_port;
    bist_bus[BIST_WE_BIT] = bus_we;
    bist_bus[BIST_RE_BIT] = bus_re;
    bist_bus[BIST_ADDR_LSB +: 8] = bus_addr;
    bist_bus[BIST_WDATA_LSB +: 64] = bus_wdata;
  end

  // read data, five cycles after the request register
  // The wrappers' read data are registered once more before bist_rdata, so that
  // the OR of all 15 wrappers and the way to the port each get a cycle.
  logic [63:0] read_data;
  logic [3:0]  read_delay;
  logic        gclk_read;
  logic        gclk_result;

  fmd_clock_gate u_gate_read (.clk(clk), .enable(read_delay[2]), .test_mode(test_mode), .gclk(gclk_read));
  fmd_clock_gate u_gate_result (.clk(clk), .enable(read_delay[3] | ~rst_n), .test_mode(test_mode), .gclk(gclk_result));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
    end else begin
      read_delay <= {read_delay[2:0], bus_re};
    end
  end

  always_ff @(posedge gclk_read) begin
    read_data <= bist_q;
  end

  always_ff @(posedge gclk_result or negedge rst_n) begin
    if (!rst_n) begin
      bist_rdata <= '0;
    end else begin
      bist_rdata <= read_data;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) (bus_we | bus_re) |-> macro_test && mem_hold);
  assert property (@(posedge clk) disable iff (!rst_n) $changed(macro_test) |-> !(bus_we | bus_re) && !$past(bus_we | bus_re));
  assert property (@(posedge clk) disable iff (!rst_n) $changed(macro_test) |=> !(bus_we | bus_re));

endmodule

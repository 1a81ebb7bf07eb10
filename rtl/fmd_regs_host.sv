// Register port half on clk_reg
module fmd_regs_host (
  input  logic        clk,
  input  logic        rst_reg_n,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        hold_we,
  output logic [11:0] hold_addr,
  output logic [15:0] hold_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic rst_n;

  fmd_reset_sync u_reset (
    .clk(clk),
    .rst_n(rst_reg_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_n)
  );

  // core reset state, used as a synchronous clear of the acknowledge
  logic core_live;

  fmd_sync #(.STAGES(2), .BITS(1)) u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(rst_core_n),
    .q(core_live)
  );

  // request capture
  logic start;

  assign start = reg_req & ~request & ~reg_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req & (request | ~reg_ack);
    end
  end

  // The request word has no reset, so a register-port reset never changes
  // it while the core may be sampling it.
  always_ff @(posedge clk) begin
    if (start) begin
      hold_we <= reg_we;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // acknowledge and read data
  logic ack_sync;
  logic ack_seen;

  fmd_sync #(.STAGES(2), .BITS(1)) u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_ack),
    .q(ack_sync)
  );

  assign ack_seen = ack_sync & core_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= ack_seen;
      if (ack_seen & ~reg_ack) begin
        reg_rdata <= core_rdata;
      end
    end
  end

  assert property (@(posedge clk) !core_live |=> !reg_ack);

endmodule

// Output interface registers with a one-word skid register
//
// The upstream ready is the skid register's empty flag, so out_ready reaches
// only out_valid, the skid flag and the load enable of out_data. The word
// for out_data is chosen before out_ready arrives, leaving one multiplexer
// between the port and the data flops.
module fmd_out_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        in_valid,
  input  logic [39:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [39:0] out_data
);

  logic        skid_valid;
  logic [39:0] skid_data;
  logic [39:0] next_data;
  logic        next_valid;
  logic        load;

  assign in_ready = ~skid_valid;
  assign next_data = skid_valid ? skid_data : in_data;
  assign next_valid = skid_valid | in_valid;
  assign load = out_ready | ~out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (flush) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= ~load | next_valid;
      skid_valid <= ~load & next_valid;
    end
  end

  // out_data keeps its last word while nothing is offered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (load && next_valid) begin
      out_data <= next_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

  // a word is held until it is taken
  assert property (@(posedge clk) disable iff (!rst_n) out_valid && !out_ready && !flush |=> out_valid && $stable(out_data));
  assert property (@(posedge clk) !rst_n |-> !out_valid);

endmodule

// L+R and L-R decimators, 24 taps over three bursts, in transposed form. Every sample is
// multiplied by three taps per channel, one product a cycle in slots 0 to 5, and each product
// goes into the partial sum of the output it belongs to. The six partial sums rotate through
// one adder. At the end of a burst the finished sums leave, the two open ones per channel are
// stored and the next station's open sums are loaded.
module fmd_stereo_decimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_clear,
  input  logic        mpx_valid,
  input  logic [15:0] mpx,
  input  logic [2:0]  mpx_index,
  input  logic [15:0] sample,
  input  logic [15:0] demod_next,
  input  logic [15:0] demod,
  input  logic [2:0]  index,
  input  logic [6:0]  slot,
  input  logic        restart,
  input  logic        swap,
  input  logic [63:0] load_plus,
  input  logic [63:0] load_minus,
  output logic [63:0] store_plus,
  output logic [63:0] store_minus,
  output logic signed [28:0] sum_plus,
  output logic signed [28:0] sum_minus
);

  // operand and tap, loaded one slot ahead:
  //   slot 0  x * h[7-j]   sum0 plus     slot 3  d * h[15-j]  sum1 minus
  //   slot 1  x * h[15-j]  sum1 plus     slot 4  d * h[23-j]  sum2 minus
  //   slot 2  d * h[7-j]   sum0 minus    slot 5  x * h[23-j]  sum2 plus
  logic [15:0] operand;
  logic [1:0]  group;
  logic [2:0]  position;
  logic [9:0]  tap;
  logic [9:0]  tap_q;
  logic [15:0] operand_q;

  always_comb begin
    operand = sample;
    group = 2'd0;
    position = ~index;
    if (mpx_valid) begin
      operand = mpx;
      position = ~mpx_index;
    end else if (slot[0]) begin
      group = 2'd1;
    end else if (slot[1]) begin
      operand = demod_next;
    end else if (slot[2]) begin
      operand = demod;
      group = 2'd1;
    end else if (slot[3]) begin
      operand = demod;
      group = 2'd2;
    end else if (slot[4]) begin
      group = 2'd2;
    end
  end

  fmd_stereo_taps u_taps (
    .index({group, position}),
    .value(tap)
  );

  always_ff @(posedge clk) begin
    operand_q <= operand;
    tap_q <= tap;
  end

  // The product is reset and cleared with the ring, so that the store words are zero from
  // the first cycle of a clear.
  logic signed [25:0] product;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else if (dp_clear) begin
      product <= '0;
    end else begin
      product <= $signed(operand_q) * $signed({1'b0, tap_q});
    end
  end

  // rotate and accumulate; the ring holds, between samples: sum0 plus, sum1 plus,
  // sum0 minus, sum1 minus, sum2 minus, sum2 plus
  logic signed [28:0] ring [6];
  logic               accumulate;
  logic signed [28:0] head_next;
  assign accumulate = |slot[6:1];
  assign head_next = ring[0] + 29'(product);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 6; i++) begin
        ring[i] <= '0;
      end
    end else if (dp_clear || restart) begin
      for (int i = 0; i < 6; i++) begin
        ring[i] <= '0;
      end
    end else if (swap) begin
      ring[0] <= 29'(load_plus[31:0]);
      ring[1] <= 29'(load_plus[63:32]);
      ring[2] <= 29'(load_minus[31:0]);
      ring[3] <= 29'(load_minus[63:32]);
      ring[4] <= '0;
      ring[5] <= '0;
    end else if (accumulate) begin
      for (int i = 0; i < 5; i++) begin
        ring[i] <= ring[i + 1];
      end
      ring[5] <= head_next;
    end
  end

  // Valid in the swap cycle only: the last product of the burst (sum2 plus) is still in
  // the adder, so its store value is taken from there.
  assign store_plus = {32'(head_next), 32'(ring[2])};
  assign store_minus = {32'(ring[5]), 32'(ring[4])};
  assign sum_plus = ring[1];
  assign sum_minus = ring[3];

endmodule

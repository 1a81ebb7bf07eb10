// L+R and L-R decimators, 24 taps over three bursts, in transposed form. Every sample is
// multiplied by three taps per channel, one product a cycle, and each product goes into the
// partial sum of the output it belongs to. The six partial sums rotate through one adder.
// At the end of a burst the finished sums leave, the two open ones per channel are stored
// and the next station's open sums are loaded.
module fmd_stereo_decimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_clear,
  input  logic [15:0] sample,
  input  logic [15:0] demod,
  input  logic [2:0]  index,
  input  logic [6:1]  slot,
  input  logic        restart,
  input  logic        swap,
  input  logic [63:0] load_plus,
  input  logic [63:0] load_minus,
  output logic [63:0] store_plus,
  output logic [63:0] store_minus,
  output logic signed [31:0] sum_plus,
  output logic signed [31:0] sum_minus
);

  // Ring order between samples: sum0 plus, sum1 plus, sum0 minus, sum1 minus, sum2 minus,
  // sum2 plus. Slot k multiplies for the ring head of slot k+1.
  logic signed [31:0] ring [6];

  // operand and tap for this slot
  logic [1:0]  group;
  logic [4:0]  tap_index;
  logic [11:0] tap;
  logic [15:0] operand;
  always_comb begin
    if (slot[1] || slot[3]) begin
      group = 2'd1;
    end else if (slot[4] || slot[5]) begin
      group = 2'd2;
    end else begin
      group = 2'd0;
    end
  end
  assign tap_index = {group, ~index};
  assign operand = (slot[2] || slot[3] || slot[4]) ? demod : sample;

  fmd_stereo_taps u_taps (
    .index(tap_index),
    .value(tap)
  );

  logic signed [27:0] product;
  always_ff @(posedge clk) begin
    product <= $signed(operand) * $signed({1'b0, tap});
  end

  // rotate and accumulate
  logic               accumulate;
  logic signed [31:0] head_next;
  assign accumulate = |slot[6:1];
  assign head_next = ring[0] + 32'(product);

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
      ring[0] <= $signed(load_plus[31:0]);
      ring[1] <= $signed(load_plus[63:32]);
      ring[2] <= $signed(load_minus[31:0]);
      ring[3] <= $signed(load_minus[63:32]);
      ring[4] <= '0;
      ring[5] <= '0;
    end else if (accumulate) begin
      for (int i = 0; i < 5; i++) begin
        ring[i] <= ring[i + 1];
      end
      ring[5] <= head_next;
    end
  end

  // Valid in the swap cycle only: the last accumulate of the burst (sum2 plus) is still in
  // the head, so its store value is taken from the adder.
  assign store_plus = {head_next, ring[2]};
  assign store_minus = {ring[5], ring[4]};
  assign sum_plus = ring[1];
  assign sum_minus = ring[3];

endmodule

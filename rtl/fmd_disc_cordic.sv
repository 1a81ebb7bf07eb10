// Phase detector: eight CORDIC vectoring steps over three cycles
module fmd_disc_cordic (
  input  logic               clk_first,
  input  logic               clk_second,
  input  logic signed [18:0] x_start,
  input  logic signed [18:0] y_start,
  input  logic               half_turn,
  input  logic [15:0]        angle_start,
  output logic [15:0]        error
);

  // atan(2^-i) in units of 2^-16 cycle
  localparam logic [15:0] ATAN0 = 16'd8192;
  localparam logic [15:0] ATAN1 = 16'd4836;
  localparam logic [15:0] ATAN2 = 16'd2555;
  localparam logic [15:0] ATAN3 = 16'd1297;
  localparam logic [15:0] ATAN4 = 16'd651;
  localparam logic [15:0] ATAN5 = 16'd326;
  localparam logic [15:0] ATAN6 = 16'd163;
  localparam logic [15:0] ATAN7 = 16'd81;

  // steps 0 to 2
  logic signed [18:0] x_a [0:3];
  logic signed [18:0] y_a [0:3];
  logic [2:0]         up_a;
  logic [15:0]        turn_a;

  always_comb begin
    x_a[0] = x_start;
    y_a[0] = y_start;
    for (int i = 0; i < 3; i++) begin
      up_a[2 - i] = ~y_a[i][18];
      if (up_a[2 - i]) begin
        x_a[i + 1] = x_a[i] + (y_a[i] >>> i);
        y_a[i + 1] = y_a[i] - (x_a[i] >>> i);
      end else begin
        x_a[i + 1] = x_a[i] - (y_a[i] >>> i);
        y_a[i + 1] = y_a[i] + (x_a[i] >>> i);
      end
    end
  end

  always_comb begin
    case (up_a)
      3'b111: turn_a = ATAN0 + ATAN1 + ATAN2;
      3'b110: turn_a = ATAN0 + ATAN1 - ATAN2;
      3'b101: turn_a = ATAN0 - ATAN1 + ATAN2;
      3'b100: turn_a = ATAN0 - ATAN1 - ATAN2;
      3'b011: turn_a = -ATAN0 + ATAN1 + ATAN2;
      3'b010: turn_a = -ATAN0 + ATAN1 - ATAN2;
      3'b001: turn_a = -ATAN0 - ATAN1 + ATAN2;
      default: turn_a = -ATAN0 - ATAN1 - ATAN2;
    endcase
  end

  logic signed [18:0] x_a_q;
  logic signed [18:0] y_a_q;
  logic [15:0]        angle_a_q;

  always_ff @(posedge clk_first) begin
    x_a_q <= x_a[3];
    y_a_q <= y_a[3];
    angle_a_q <= {angle_start[15] ^ half_turn, angle_start[14:0]} + turn_a;
  end

  // steps 3 to 5
  logic signed [18:0] x_b [0:3];
  logic signed [18:0] y_b [0:3];
  logic [2:0]         up_b;
  logic [15:0]        turn_b;

  always_comb begin
    x_b[0] = x_a_q;
    y_b[0] = y_a_q;
    for (int i = 0; i < 3; i++) begin
      up_b[2 - i] = ~y_b[i][18];
      if (up_b[2 - i]) begin
        x_b[i + 1] = x_b[i] + (y_b[i] >>> (i + 3));
        y_b[i + 1] = y_b[i] - (x_b[i] >>> (i + 3));
      end else begin
        x_b[i + 1] = x_b[i] - (y_b[i] >>> (i + 3));
        y_b[i + 1] = y_b[i] + (x_b[i] >>> (i + 3));
      end
    end
  end

  always_comb begin
    case (up_b)
      3'b111: turn_b = ATAN3 + ATAN4 + ATAN5;
      3'b110: turn_b = ATAN3 + ATAN4 - ATAN5;
      3'b101: turn_b = ATAN3 - ATAN4 + ATAN5;
      3'b100: turn_b = ATAN3 - ATAN4 - ATAN5;
      3'b011: turn_b = -ATAN3 + ATAN4 + ATAN5;
      3'b010: turn_b = -ATAN3 + ATAN4 - ATAN5;
      3'b001: turn_b = -ATAN3 - ATAN4 + ATAN5;
      default: turn_b = -ATAN3 - ATAN4 - ATAN5;
    endcase
  end

  logic signed [18:0] x_b_q;
  logic signed [18:0] y_b_q;
  logic [15:0]        angle_b_q;

  always_ff @(posedge clk_second) begin
    x_b_q <= x_b[3];
    y_b_q <= y_b[3];
    angle_b_q <= angle_a_q + turn_b;
  end

  // Steps 6 and 7: the last step needs only the sign of y, so both angle sums
  // are formed beside the y adder and the sign picks one.
  logic               up_6;
  logic signed [18:0] y_7;
  logic [15:0]        angle_up;
  logic [15:0]        angle_down;

  assign up_6 = ~y_b_q[18];
  assign y_7 = up_6 ? (y_b_q - (x_b_q >>> 6)) : (y_b_q + (x_b_q >>> 6));
  assign angle_up = angle_b_q + (up_6 ? (ATAN6 + ATAN7) : (ATAN7 - ATAN6));
  assign angle_down = angle_b_q + (up_6 ? (ATAN6 - ATAN7) : (-ATAN6 - ATAN7));
  assign error = (y_7 < 19'sd0) ? angle_down : angle_up;

endmodule

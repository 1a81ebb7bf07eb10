// Four clock gates, one of them following its enable in scan capture
module scan_en_gates (clk,
    test_mode,
    scan_en,
    en_a,
    en_b,
    d_in,
    q_out);
 input clk;
 input test_mode;
 input scan_en;
 input en_a;
 input en_b;
 input d_in;
 output q_out;

 wire clk_buf;
 wire se0;
 wire se2;
 wire se3;
 wire tm1;
 wire either;
 wire en0;
 wire en1;
 wire en2;
 wire en3;
 wire one;
 wire gclk0;
 wire gclk1;
 wire gclk3;
 wire q0;
 wire q1;

 sg13g2_tiehi tie_1 (.L_HI(one));

 // clock network
 sg13g2_buf_1 clk_root (.A(clk),
    .X(clk_buf));

 // test pin trees: scan_en to gate 0, which clocks a flop, and to gate 2,
 // which clocks none; scan_en inverted to gate 3; test_mode to gate 1
 sg13g2_buf_1 se_buf0 (.A(scan_en),
    .X(se0));
 sg13g2_buf_1 se_buf2 (.A(scan_en),
    .X(se2));
 sg13g2_inv_1 se_inv3 (.A(scan_en),
    .Y(se3));
 sg13g2_buf_1 tm_buf1 (.A(test_mode),
    .X(tm1));

 // shared by the enables of gates 0 and 1
 sg13g2_or2_1 en_or (.A(en_a),
    .B(d_in),
    .X(either));

 // observed through gate 0 and its flop
 sg13g2_and2_1 en_and0 (.A(either),
    .B(en_b),
    .X(en0));

 // enable-only: gate 1 on test_mode, gate 2 without flops, gate 3 on scan_en inverted
 sg13g2_nor2_1 en_nor1 (.A(either),
    .B(en_b),
    .Y(en1));
 sg13g2_inv_1 en_inv2 (.A(en_b),
    .Y(en2));
 sg13g2_xor2_1 en_xor3 (.A(en_a),
    .B(en_b),
    .X(en3));

 sg13g2_slgcp_1 \u_gate0.u_cell  (.GATE(en0),
    .SCE(se0),
    .CLK(clk_buf),
    .GCLK(gclk0));
 sg13g2_slgcp_1 \u_gate1.u_cell  (.GATE(en1),
    .SCE(tm1),
    .CLK(clk_buf),
    .GCLK(gclk1));
 sg13g2_slgcp_1 \u_gate2.u_cell  (.GATE(en2),
    .SCE(se2),
    .CLK(clk_buf),
    .GCLK());
 sg13g2_slgcp_1 \u_gate3.u_cell  (.GATE(en3),
    .SCE(se3),
    .CLK(clk_buf),
    .GCLK(gclk3));

 sg13g2_sdfrbpq_1 \q0$_DFF_P_  (.Q(q0),
    .CLK(gclk0),
    .RESET_B(one),
    .SCD(d_in),
    .D(d_in),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \q1$_DFF_P_  (.Q(q1),
    .CLK(gclk1),
    .RESET_B(one),
    .SCD(q0),
    .D(q0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \q2$_DFF_P_  (.Q(q_out),
    .CLK(gclk3),
    .RESET_B(one),
    .SCD(q1),
    .D(q1),
    .SCE(scan_en));
endmodule

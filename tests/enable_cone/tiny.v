// Four clock gates with a known split of their enable logic
module tiny (clk,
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
 output [1:0] q_out;

 wire clk_buf;
 wire tm;
 wire en0_raw;
 wire en0;
 wire en1;
 wire _017_;
 wire _018_;
 wire _019_;
 wire one;
 wire gclk0;
 wire gclk1;
 wire gclk2;
 wire gclk2_copy1;
 wire [1:0] state;
 wire \u_ctl.data_q ;

 sg13g2_antennanp ANTENNA_1 (.A(en_a));
 sg13g2_fill_1 FILLER_0_0 ();
 sg13g2_decap_4 FILLER_0_1 ();
 sg13g2_tiehi tie_1 (.L_HI(one));

 // clock network
 sg13g2_buf_1 clkbuf_root (.A(clk),
    .X(clk_buf));

 // test enable tree
 sg13g2_buf_1 tm_buf (.A(test_mode),
    .X(tm));

 // enable-only, two cells on one net shared by two leaf gates
 sg13g2_and2_1 \u_ctl.u_gate0.en_and  (.A(en_a),
    .B(en_b),
    .X(en0_raw));
 sg13g2_buf_2 \u_ctl.u_gate0.en_buf  (.A(en0_raw),
    .X(en0));

 // observed, the flop D shares the enable net
 sg13g2_inv_1 \u_ctl.u_gate1.en_inv  (.A(en_a),
    .Y(en1));

 // enable-only, without hierarchy in its name
 sg13g2_nor2_1 _017_ (.A(\u_ctl.data_q ),
    .B(en_b),
    .Y(_017_));

 // observed at an output port
 sg13g2_nand2_1 _018_ (.A(\u_ctl.data_q ),
    .B(d_in),
    .Y(_018_));

 // dangling
 sg13g2_inv_1 _019_ (.A(_018_),
    .Y(_019_));

 sg13g2_slgcp_1 \u_ctl.u_gate0.u_cell  (.GATE(en0),
    .SCE(tm),
    .CLK(clk_buf),
    .GCLK(gclk0));
 sg13g2_slgcp_1 \u_ctl.u_gate0.u_cell_copy1  (.GATE(en0),
    .SCE(tm),
    .CLK(clk_buf),
    .GCLK());
 sg13g2_slgcp_1 \u_ctl.u_gate1.u_cell  (.GATE(en1),
    .SCE(tm),
    .CLK(clk_buf),
    .GCLK(gclk1));
 sg13g2_slgcp_1 \u_st.u_gate2.u_cell  (.GATE(_017_),
    .SCE(tm),
    .CLK(clk_buf),
    .GCLK(gclk2));

 sg13g2_sdfrbpq_1 \u_ctl.data_q$_DFF_P_  (.Q(\u_ctl.data_q ),
    .CLK(gclk1),
    .RESET_B(one),
    .SCD(d_in),
    .D(en1),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_st.state[0]$_DFF_P_  (.Q(state[0]),
    .CLK(gclk0),
    .RESET_B(one),
    .SCD(\u_ctl.data_q ),
    .D(state[1]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_st.state[1]$_DFF_P_  (.Q(state[1]),
    .CLK(gclk2),
    .RESET_B(1'b1),
    .SCD(state[0]),
    .D(1'b0),
    .SCE(scan_en));

 assign q_out = {state[1], _018_};
endmodule

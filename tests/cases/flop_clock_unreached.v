module flop_clock_unreached (clk, test_mode, scan_en, d, y);
 input clk;
 input test_mode;
 input scan_en;
 input d;
 output y;

 wire gated;
 wire anded;
 wire q0;
 wire q1;

 ICGx2_ASAP7_75t_R u_gate (.CLK(clk),
    .ENA(d),
    .SE(scan_en),
    .GCLK(gated));
 AND2x2_ASAP7_75t_R u_mux (.A(clk),
    .B(test_mode),
    .Y(anded));
 DFFHQNx1_ASAP7_75t_R \u_unit.behind_gate  (.CLK(gated),
    .D(d),
    .QN(q0));
 DFFHQNx1_ASAP7_75t_R \u_unit.behind_and  (.CLK(anded),
    .D(q0),
    .QN(q1));
 INVx2_ASAP7_75t_R drive (.A(q1),
    .Y(y));
endmodule

// Flat netlist with three SLVT cells of ten, beside taps and fillers.
module uoq (a, b, y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;

 INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
 INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
 NAND2xp5_ASAP7_75t_SL u3 (.A(n2), .B(b), .Y(n3));
 INVx1_ASAP7_75t_L u4 (.A(n3), .Y(n4));
 INVx1_ASAP7_75t_L u5 (.A(n4), .Y(n5));
 BUFx2_ASAP7_75t_L u6 (.A(n5), .Y(n6));
 BUFx2_ASAP7_75t_L u7 (.A(n6), .Y(n7));
 AND2x2_ASAP7_75t_L \u8.escaped[0]  (.A(n7), .B(b), .Y(n8));
 OR2x2_ASAP7_75t_L u9 (.A(n8), .B(a), .Y(n9));
 INVx2_ASAP7_75t_L u10 (.A(n9), .Y(y));
 TAPCELL_ASAP7_75t_L TAP_1 ();
 TAPCELL_ASAP7_75t_L TAP_2 ();
 FILLER_ASAP7_75t_L FILLER_1 ();
 DECAPx1_ASAP7_75t_L DECAP_1 ();
endmodule

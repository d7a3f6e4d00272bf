*SPEF "IEEE 1481-1998"
*DESIGN "two_clock"
*DATE ""
*VENDOR ""
*PROGRAM "gen/load.tcl"
*VERSION "1"
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*D_NET c1 0.3000
*CONN
*I bc:Y O
*I c_inv1:A I
*CAP
1 c_inv1:A 0.3000
*RES
1 bc:Y c_inv1:A 0.0200
*END

*D_NET c2 3.0000
*CONN
*I c_inv1:Y O
*I c_inv2:A I
*CAP
1 c_inv2:A 3.0000
*RES
1 c_inv1:Y c_inv2:A 0.0200
*END

*D_NET c3 0.3000
*CONN
*I c_inv2:Y O
*I c_inv3:A I
*CAP
1 c_inv3:A 0.3000
*RES
1 c_inv2:Y c_inv3:A 0.0200
*END

*D_NET c4 3.0000
*CONN
*I c_inv3:Y O
*I c_inv4:A I
*CAP
1 c_inv4:A 3.0000
*RES
1 c_inv3:Y c_inv4:A 0.0200
*END

*D_NET c5 0.3000
*CONN
*I c_inv4:Y O
*I mux:A I
*CAP
1 mux:A 0.3000
*RES
1 c_inv4:Y mux:A 0.0200
*END

*D_NET clk_core 0.6000
*CONN
*P clk_core I
*I rd:CLK I
*I rc:CLK I
*CAP
1 rd:CLK 0.3000
2 rc:CLK 0.3000
*RES
1 clk_core rd:CLK 0.0200
2 clk_core rc:CLK 0.0200
*END

*D_NET clk_rx 0.3000
*CONN
*P clk_rx I
*I rr:CLK I
*CAP
1 rr:CLK 0.3000
*RES
1 clk_rx rr:CLK 0.0200
*END

*D_NET d_core 0.3000
*CONN
*P d_core I
*I rc:D I
*CAP
1 rc:D 0.3000
*RES
1 d_core rc:D 0.0200
*END

*D_NET d_rx 0.3000
*CONN
*P d_rx I
*I rr:D I
*CAP
1 rr:D 0.3000
*RES
1 d_rx rr:D 0.0200
*END

*D_NET m 0.3000
*CONN
*I mux:Y O
*I bm:A I
*CAP
1 bm:A 0.3000
*RES
1 mux:Y bm:A 0.0200
*END

*D_NET m1 0.3000
*CONN
*I bm:Y O
*I rd:D I
*CAP
1 rd:D 0.3000
*RES
1 bm:Y rd:D 0.0200
*END

*D_NET q 0.3000
*CONN
*I rd:QN O
*P q O
*CAP
1 q 0.3000
*RES
1 rd:QN q 0.0200
*END

*D_NET qc 0.3000
*CONN
*I rc:QN O
*I bc:A I
*CAP
1 bc:A 0.3000
*RES
1 rc:QN bc:A 0.0200
*END

*D_NET qr 0.3000
*CONN
*I rr:QN O
*I br:A I
*CAP
1 br:A 0.3000
*RES
1 rr:QN br:A 0.0200
*END

*D_NET x1 0.3000
*CONN
*I br:Y O
*I x_inv:A I
*CAP
1 x_inv:A 0.3000
*RES
1 br:Y x_inv:A 0.0200
*END

*D_NET x2 4.0000
*CONN
*I x_inv:Y O
*I mux:B I
*CAP
1 mux:B 4.0000
*RES
1 x_inv:Y mux:B 0.0200
*END

*SPEF "IEEE 1481-1998"
*DESIGN "reconvergent"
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

*D_NET clk 0.6000
*CONN
*P clk I
*I r2:CLK I
*I r1:CLK I
*CAP
1 r2:CLK 0.3000
2 r1:CLK 0.3000
*RES
1 clk r2:CLK 0.0200
2 clk r1:CLK 0.0200
*END

*D_NET d 0.3000
*CONN
*P d I
*I r1:D I
*CAP
1 r1:D 0.3000
*RES
1 d r1:D 0.0200
*END

*D_NET n1 0.3000
*CONN
*I r1:QN O
*I b1:A I
*CAP
1 b1:A 0.3000
*RES
1 r1:QN b1:A 0.0200
*END

*D_NET n2 0.3000
*CONN
*I b1:Y O
*I u1:A I
*CAP
1 u1:A 0.3000
*RES
1 b1:Y u1:A 0.0200
*END

*D_NET n3 6.0000
*CONN
*I u1:Y O
*I u3:A I
*I u2:A I
*CAP
1 u3:A 3.0000
2 u2:A 3.0000
*RES
1 u1:Y u3:A 0.0200
2 u1:Y u2:A 0.0200
*END

*D_NET n4 0.3000
*CONN
*I u2:Y O
*I u4:A I
*CAP
1 u4:A 0.3000
*RES
1 u2:Y u4:A 0.0200
*END

*D_NET n5 0.3000
*CONN
*I u3:Y O
*I u4:B I
*CAP
1 u4:B 0.3000
*RES
1 u3:Y u4:B 0.0200
*END

*D_NET n6 0.3000
*CONN
*I u4:Y O
*I r2:D I
*CAP
1 r2:D 0.3000
*RES
1 u4:Y r2:D 0.0200
*END

*D_NET q 0.3000
*CONN
*I r2:QN O
*P q O
*CAP
1 q 0.3000
*RES
1 r2:QN q 0.0200
*END

*SPEF "IEEE 1481-1998"
*DESIGN "signatures"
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

*D_NET clk 2.1000
*CONN
*P clk I
*I rg:CLK I
*I rf:CLK I
*I re:CLK I
*I rd:CLK I
*I rc:CLK I
*I rb:CLK I
*I ra:CLK I
*CAP
1 rg:CLK 0.3000
2 rf:CLK 0.3000
3 re:CLK 0.3000
4 rd:CLK 0.3000
5 rc:CLK 0.3000
6 rb:CLK 0.3000
7 ra:CLK 0.3000
*RES
1 clk rg:CLK 0.0200
2 clk rf:CLK 0.0200
3 clk re:CLK 0.0200
4 clk rd:CLK 0.0200
5 clk rc:CLK 0.0200
6 clk rb:CLK 0.0200
7 clk ra:CLK 0.0200
*END

*D_NET i0 0.6000
*CONN
*P i0 I
*I rb:D I
*I ra:D I
*CAP
1 rb:D 0.3000
2 ra:D 0.3000
*RES
1 i0 rb:D 0.0200
2 i0 ra:D 0.0200
*END

*D_NET k1 0.3000
*CONN
*I c1:Y O
*I c2:A I
*CAP
1 c2:A 0.3000
*RES
1 c1:Y c2:A 0.0200
*END

*D_NET k2 0.3000
*CONN
*I c2:Y O
*I c3:A I
*CAP
1 c3:A 0.3000
*RES
1 c2:Y c3:A 0.0200
*END

*D_NET k3 0.3000
*CONN
*I c3:Y O
*I c4:A I
*CAP
1 c4:A 0.3000
*RES
1 c3:Y c4:A 0.0200
*END

*D_NET k4 0.3000
*CONN
*I c4:Y O
*I c5:A I
*CAP
1 c5:A 0.3000
*RES
1 c4:Y c5:A 0.0200
*END

*D_NET k5 0.3000
*CONN
*I c5:Y O
*I c6:A I
*CAP
1 c6:A 0.3000
*RES
1 c5:Y c6:A 0.0200
*END

*D_NET k6 0.3000
*CONN
*I c6:Y O
*I re:D I
*CAP
1 re:D 0.3000
*RES
1 c6:Y re:D 0.0200
*END

*D_NET m1 0.3000
*CONN
*I b1:Y O
*I b2:A I
*CAP
1 b2:A 0.3000
*RES
1 b1:Y b2:A 0.0200
*END

*D_NET m2 0.3000
*CONN
*I b2:Y O
*I d1:A I
*CAP
1 d1:A 0.3000
*RES
1 b2:Y d1:A 0.0200
*END

*D_NET m3 0.3000
*CONN
*I d1:Y O
*I d2:A I
*CAP
1 d2:A 0.3000
*RES
1 d1:Y d2:A 0.0200
*END

*D_NET m4 0.3000
*CONN
*I d2:Y O
*I d3:A I
*CAP
1 d3:A 0.3000
*RES
1 d2:Y d3:A 0.0200
*END

*D_NET m5 0.3000
*CONN
*I d3:Y O
*I d4:A I
*CAP
1 d4:A 0.3000
*RES
1 d3:Y d4:A 0.0200
*END

*D_NET m6 0.3000
*CONN
*I d4:Y O
*I d5:A I
*CAP
1 d5:A 0.3000
*RES
1 d4:Y d5:A 0.0200
*END

*D_NET m7 0.3000
*CONN
*I d5:Y O
*I rg:D I
*CAP
1 rg:D 0.3000
*RES
1 d5:Y rg:D 0.0200
*END

*D_NET n1 0.3000
*CONN
*I u1:Y O
*I u3:A I
*CAP
1 u3:A 0.3000
*RES
1 u1:Y u3:A 0.0200
*END

*D_NET n2 0.3000
*CONN
*I u2:Y O
*I u3:B I
*CAP
1 u3:B 0.3000
*RES
1 u2:Y u3:B 0.0200
*END

*D_NET n3 0.3000
*CONN
*I u3:Y O
*I rc:D I
*CAP
1 rc:D 0.3000
*RES
1 u3:Y rc:D 0.0200
*END

*D_NET o0 0.3000
*CONN
*I cout:Y O
*P o0 O
*CAP
1 o0 0.3000
*RES
1 cout:Y o0 0.0200
*END

*D_NET qa 0.6000
*CONN
*I ra:QN O
*I u2:A I
*I u1:A I
*CAP
1 u2:A 0.3000
2 u1:A 0.3000
*RES
1 ra:QN u2:A 0.0200
2 ra:QN u1:A 0.0200
*END

*D_NET qb 0.6000
*CONN
*I rb:QN O
*I u2:B I
*I u1:B I
*CAP
1 u2:B 0.3000
2 u1:B 0.3000
*RES
1 rb:QN u2:B 0.0200
2 rb:QN u1:B 0.0200
*END

*D_NET qc 0.3000
*CONN
*I rc:QN O
*I rd:D I
*CAP
1 rd:D 0.3000
*RES
1 rc:QN rd:D 0.0200
*END

*D_NET qd 0.3000
*CONN
*I rd:QN O
*I c1:A I
*CAP
1 c1:A 0.3000
*RES
1 rd:QN c1:A 0.0200
*END

*D_NET qe 0.6000
*CONN
*I re:QN O
*I rf:D I
*I cout:A I
*CAP
1 rf:D 0.3000
2 cout:A 0.3000
*RES
1 re:QN rf:D 0.0200
2 re:QN cout:A 0.0200
*END

*D_NET qf 0.3000
*CONN
*I rf:QN O
*I b1:A I
*CAP
1 b1:A 0.3000
*RES
1 rf:QN b1:A 0.0200
*END

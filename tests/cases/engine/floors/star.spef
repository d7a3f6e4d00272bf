*SPEF "IEEE 1481-1998"
*DESIGN "floors"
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

*D_NET a 0.3000
*CONN
*P a I
*I s1:A I
*CAP
1 s1:A 0.3000
*RES
1 a s1:A 0.0200
*END

*D_NET clk 1.2000
*CONN
*P clk I
*I rf2:CLK I
*I rf1:CLK I
*I ram:clk I
*I re:CLK I
*CAP
1 rf2:CLK 0.3000
2 rf1:CLK 0.3000
3 ram:clk 0.3000
4 re:CLK 0.3000
*RES
1 clk rf2:CLK 0.0200
2 clk rf1:CLK 0.0200
3 clk ram:clk 0.0200
4 clk re:CLK 0.0200
*END

*D_NET d 0.3000
*CONN
*P d I
*I rf1:D I
*CAP
1 rf1:D 0.3000
*RES
1 d rf1:D 0.0200
*END

*D_NET f1_y 0.3000
*CONN
*I f1:Y O
*I f2:A I
*CAP
1 f2:A 0.3000
*RES
1 f1:Y f2:A 0.0200
*END

*D_NET f2_y 0.3000
*CONN
*I f2:Y O
*I f3:A I
*CAP
1 f3:A 0.3000
*RES
1 f2:Y f3:A 0.0200
*END

*D_NET f3_y 0.3000
*CONN
*I f3:Y O
*I rf2:D I
*CAP
1 rf2:D 0.3000
*RES
1 f3:Y rf2:D 0.0200
*END

*D_NET h1_y 0.3000
*CONN
*I h1:Y O
*I h2:A I
*CAP
1 h2:A 0.3000
*RES
1 h1:Y h2:A 0.0200
*END

*D_NET h2_y 0.3000
*CONN
*I h2:Y O
*I ram:wd_in[0] I
*CAP
1 ram:wd_in[0] 0.3000
*RES
1 h2:Y ram:wd_in[0] 0.0200
*END

*D_NET q_e 0.3000
*CONN
*I re:QN O
*P q_e O
*CAP
1 q_e 0.3000
*RES
1 re:QN q_e 0.0200
*END

*D_NET q_f 0.3000
*CONN
*I rf2:QN O
*P q_f O
*CAP
1 q_f 0.3000
*RES
1 rf2:QN q_f 0.0200
*END

*D_NET qf1 0.3000
*CONN
*I rf1:QN O
*I f1:A I
*CAP
1 f1:A 0.3000
*RES
1 rf1:QN f1:A 0.0200
*END

*D_NET s1_y 3.0000
*CONN
*I s1:Y O
*I s2:A I
*CAP
1 s2:A 3.0000
*RES
1 s1:Y s2:A 0.0200
*END

*D_NET s2_y 3.0000
*CONN
*I s2:Y O
*I re:D I
*CAP
1 re:D 3.0000
*RES
1 s2:Y re:D 0.0200
*END

*D_NET w 0.3000
*CONN
*P w I
*I hi:A I
*CAP
1 hi:A 0.3000
*RES
1 w hi:A 0.0200
*END

*D_NET w1 0.3000
*CONN
*I hi:Y O
*I h1:A I
*CAP
1 h1:A 0.3000
*RES
1 hi:Y h1:A 0.0200
*END

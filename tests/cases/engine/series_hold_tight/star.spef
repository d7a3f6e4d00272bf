*SPEF "IEEE 1481-1998"
*DESIGN "series_hold"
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
*I rc:CLK I
*I rl:CLK I
*CAP
1 rc:CLK 0.3000
2 rl:CLK 0.3000
*RES
1 clk rc:CLK 0.0200
2 clk rl:CLK 0.0200
*END

*D_NET d 0.3000
*CONN
*P d I
*I rl:D I
*CAP
1 rl:D 0.3000
*RES
1 d rl:D 0.0200
*END

*D_NET l_q 0.3000
*CONN
*I rl:QN O
*I drv:A I
*CAP
1 drv:A 0.3000
*RES
1 rl:QN drv:A 0.0200
*END

*D_NET n_1 0.3000
*CONN
*I h1:Y O
*I h2:A I
*CAP
1 h2:A 0.3000
*RES
1 h1:Y h2:A 0.0200
*END

*D_NET n_2 0.3000
*CONN
*I h2:Y O
*I rc:D I
*CAP
1 rc:D 0.3000
*RES
1 h2:Y rc:D 0.0200
*END

*D_NET n_d 0.3000
*CONN
*I drv:Y O
*I h1:A I
*CAP
1 h1:A 0.3000
*RES
1 drv:Y h1:A 0.0200
*END

*D_NET q 0.3000
*CONN
*I rc:QN O
*P q O
*CAP
1 q 0.3000
*RES
1 rc:QN q 0.0200
*END

*SPEF "IEEE 1481-1998"
*DESIGN "unclocked"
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
*I rd:CLK I
*I rs:CLK I
*CAP
1 rd:CLK 0.3000
2 rs:CLK 0.3000
*RES
1 clk rd:CLK 0.0200
2 clk rs:CLK 0.0200
*END

*D_NET d 0.3000
*CONN
*P d I
*I rs:D I
*CAP
1 rs:D 0.3000
*RES
1 d rs:D 0.0200
*END

*D_NET dq 0.3000
*CONN
*I rd:QN O
*I bq:A I
*CAP
1 bq:A 0.3000
*RES
1 rd:QN bq:A 0.0200
*END

*D_NET q 0.3000
*CONN
*I bq:Y O
*P q O
*CAP
1 q 0.3000
*RES
1 bq:Y q 0.0200
*END

*D_NET qr 0.3000
*CONN
*I bqr:Y O
*P qr O
*CAP
1 qr 0.3000
*RES
1 bqr:Y qr 0.0200
*END

*D_NET r1 0.3000
*CONN
*I rb:Y O
*I r_inv1:A I
*CAP
1 r_inv1:A 0.3000
*RES
1 rb:Y r_inv1:A 0.0200
*END

*D_NET r2 0.3000
*CONN
*I r_inv1:Y O
*I r_inv2:A I
*CAP
1 r_inv2:A 0.3000
*RES
1 r_inv1:Y r_inv2:A 0.0200
*END

*D_NET r3 0.3000
*CONN
*I r_inv2:Y O
*I rs:RESETN I
*CAP
1 rs:RESETN 0.3000
*RES
1 r_inv2:Y rs:RESETN 0.0200
*END

*D_NET rq 0.6000
*CONN
*I rs:QN O
*I bqr:A I
*I rd:D I
*CAP
1 bqr:A 0.3000
2 rd:D 0.3000
*RES
1 rs:QN bqr:A 0.0200
2 rs:QN rd:D 0.0200
*END

*D_NET rst_n 0.3000
*CONN
*P rst_n I
*I rb:A I
*CAP
1 rb:A 0.3000
*RES
1 rst_n rb:A 0.0200
*END

*D_NET set_n 0.3000
*CONN
*P set_n I
*I rs:SETN I
*CAP
1 rs:SETN 0.3000
*RES
1 set_n rs:SETN 0.0200
*END

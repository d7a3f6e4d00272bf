*SPEF "IEEE 1481-1998"
*DESIGN "victims"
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
*I ia:A I
*CAP
1 ia:A 0.3000
*RES
1 a ia:A 0.0200
*END

*D_NET a_n 0.3000
*CONN
*I ia:Y O
*I ba:A I
*CAP
1 ba:A 0.3000
*RES
1 ia:Y ba:A 0.0200
*END

*D_NET a_y 30.0000
*CONN
*I ba:Y O
*I ra:D I
*CAP
1 ra:D 30.0000
*RES
1 ba:Y ra:D 0.4000
*END

*D_NET clk 1.5000
*CONN
*P clk I
*I rh:CLK I
*I rs:CLK I
*I rl:CLK I
*I rr:CLK I
*I ra:CLK I
*CAP
1 rh:CLK 0.3000
2 rs:CLK 0.3000
3 rl:CLK 0.3000
4 rr:CLK 0.3000
5 ra:CLK 0.3000
*RES
1 clk rh:CLK 0.0200
2 clk rs:CLK 0.0200
3 clk rl:CLK 0.0200
4 clk rr:CLK 0.0200
5 clk ra:CLK 0.0200
*END

*D_NET h 0.3000
*CONN
*P h I
*I ih:A I
*CAP
1 ih:A 0.3000
*RES
1 h ih:A 0.0200
*END

*D_NET h_n 0.3000
*CONN
*I ih:Y O
*I bh:A I
*CAP
1 bh:A 0.3000
*RES
1 ih:Y bh:A 0.0200
*END

*D_NET h_y 30.0000
*CONN
*I bh:Y O
*I rh:D I
*CAP
1 rh:D 30.0000
*RES
1 bh:Y rh:D 0.4000
*END

*D_NET p 0.3000
*CONN
*P p I
*I ip:A I
*CAP
1 ip:A 0.3000
*RES
1 p ip:A 0.0200
*END

*D_NET p_n 0.3000
*CONN
*I ip:Y O
*I bp:A I
*CAP
1 bp:A 0.3000
*RES
1 ip:Y bp:A 0.0200
*END

*D_NET q_a 0.3000
*CONN
*I ra:QN O
*P q_a O
*CAP
1 q_a 0.3000
*RES
1 ra:QN q_a 0.0200
*END

*D_NET q_h 0.3000
*CONN
*I rh:QN O
*P q_h O
*CAP
1 q_h 0.3000
*RES
1 rh:QN q_h 0.0200
*END

*D_NET q_port 30.0000
*CONN
*I bp:Y O
*P q_port O
*CAP
1 q_port 30.0000
*RES
1 bp:Y q_port 0.4000
*END

*D_NET q_r 0.3000
*CONN
*I rl:QN O
*P q_r O
*CAP
1 q_r 0.3000
*RES
1 rl:QN q_r 0.0200
*END

*D_NET q_s 0.3000
*CONN
*I rs:QN O
*P q_s O
*CAP
1 q_s 0.3000
*RES
1 rs:QN q_s 0.0200
*END

*D_NET r 0.3000
*CONN
*P r I
*I rr:D I
*CAP
1 rr:D 0.3000
*RES
1 r rr:D 0.0200
*END

*D_NET r_q 30.0000
*CONN
*I rr:QN O
*I rl:D I
*CAP
1 rl:D 30.0000
*RES
1 rr:QN rl:D 0.4000
*END

*D_NET s 0.3000
*CONN
*P s I
*I is:A I
*CAP
1 is:A 0.3000
*RES
1 s is:A 0.0200
*END

*D_NET s_n 0.3000
*CONN
*I is:Y O
*I bs:A I
*CAP
1 bs:A 0.3000
*RES
1 is:Y bs:A 0.0200
*END

*D_NET s_y 30.0000
*CONN
*I bs:Y O
*I rs:D I
*CAP
1 rs:D 30.0000
*RES
1 bs:Y rs:D 0.4000
*END

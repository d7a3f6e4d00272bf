*SPEF "IEEE 1481-1998"
*DESIGN "chain_resistance"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION "1"
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*D_NET d 0.1000
*CONN
*P d I
*I drv:A I
*CAP
1 drv:A 0.1000
*RES
1 d drv:A 0.0010
*END

*D_NET n_a 2.0000
*CONN
*I drv:Y O
*I b1:A I
*CAP
1 drv:Y 1.9000
2 b1:A 0.1000
*RES
1 drv:Y b1:A 0.5000
*END

*D_NET n_b 0.2000
*CONN
*I b1:Y O
*I b2:A I
*CAP
1 b1:Y 0.1900
2 b2:A 0.0100
*RES
1 b1:Y b2:A 0.3000
*END

*D_NET n_t 7.5000
*CONN
*I b2:Y O
*I ram:wd_in[0] I
*I ram:wd_in[1] I
*I ram:wd_in[2] I
*CAP
1 n_t:1 3.0000
2 n_t:2 3.0000
3 ram:wd_in[0] 0.5000
4 ram:wd_in[1] 0.5000
5 ram:wd_in[2] 0.5000
*RES
1 b2:Y n_t:1 0.1000
2 n_t:1 n_t:2 0.1000
3 n_t:1 ram:wd_in[0] 0.0500
4 n_t:2 ram:wd_in[1] 0.0500
5 n_t:2 ram:wd_in[2] 0.0500
*END

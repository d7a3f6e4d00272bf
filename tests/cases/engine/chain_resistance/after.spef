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

*D_NET n_a 9.7000
*CONN
*I drv:Y O
*I ram:wd_in[0] I
*I ram:wd_in[1] I
*I ram:wd_in[2] I
*CAP
1 drv:Y 1.9000
2 n_a:1 0.2900
3 n_a:2 0.0100
4 n_a:3 3.0000
5 n_a:4 3.0000
6 ram:wd_in[0] 0.5000
7 ram:wd_in[1] 0.5000
8 ram:wd_in[2] 0.5000
*RES
1 drv:Y n_a:1 0.5000
2 n_a:1 n_a:2 0.3000
3 n_a:2 n_a:3 0.1000
4 n_a:3 n_a:4 0.1000
5 n_a:3 ram:wd_in[0] 0.0500
6 n_a:4 ram:wd_in[1] 0.0500
7 n_a:4 ram:wd_in[2] 0.0500
*END

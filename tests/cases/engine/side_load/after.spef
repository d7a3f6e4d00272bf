*SPEF "IEEE 1481-1998"
*DESIGN "side_load"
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

*D_NET n_a 12.0000
*CONN
*I drv:Y O
*I ram:wd_in[0] I
*I ram:wd_in[1] I
*I ram:wd_in[2] I
*I ram:wd_in[3] I
*CAP
1 drv:Y 0.5000
2 ram:wd_in[0] 0.5000
3 ram:wd_in[1] 0.5000
4 n_a:1 0.5000
5 n_a:2 9.0000
6 ram:wd_in[2] 0.5000
7 ram:wd_in[3] 0.5000
*RES
1 drv:Y ram:wd_in[0] 0.2000
2 drv:Y ram:wd_in[1] 1.2000
3 drv:Y n_a:1 0.6000
4 n_a:1 n_a:2 0.1000
5 n_a:2 ram:wd_in[2] 0.0500
6 n_a:2 ram:wd_in[3] 0.0500
*END

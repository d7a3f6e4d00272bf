*SPEF "IEEE 1481-1998"
*DESIGN "removal"
*DATE ""
*VENDOR ""
*PROGRAM "gen/removal_spef.tcl"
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

*D_NET n_a 6.0000
*CONN
*I drv:Y O
*I rep:A I
*CAP
1 drv:Y 3.0000
2 rep:A 3.0000
*RES
1 drv:Y rep:A 0.9690
*END

*D_NET n_t 9.2000
*CONN
*I rep:Y O
*I ram:wd_in[0] I
*I ram:wd_in[1] I
*I ram:wd_in[2] I
*I ram:wd_in[3] I
*I ram:wd_in[4] I
*I ram:wd_in[5] I
*CAP
1 n_t:11 1.3333
2 ram:wd_in[0] 0.2000
3 n_t:12 1.3333
4 ram:wd_in[1] 0.2000
5 n_t:13 1.3333
6 ram:wd_in[2] 0.2000
7 n_t:14 1.3333
8 ram:wd_in[3] 0.2000
9 n_t:15 1.3333
10 ram:wd_in[4] 0.2000
11 n_t:16 1.3333
12 ram:wd_in[5] 0.2000
*RES
1 rep:Y n_t:11 0.2153
2 n_t:11 ram:wd_in[0] 0.0323
3 n_t:11 n_t:12 0.2153
4 n_t:12 ram:wd_in[1] 0.0323
5 n_t:12 n_t:13 0.2153
6 n_t:13 ram:wd_in[2] 0.0323
7 n_t:13 n_t:14 0.2153
8 n_t:14 ram:wd_in[3] 0.0323
9 n_t:14 n_t:15 0.2153
10 n_t:15 ram:wd_in[4] 0.0323
11 n_t:15 n_t:16 0.2153
12 n_t:16 ram:wd_in[5] 0.0323
*END

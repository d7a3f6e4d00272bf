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

*D_NET n_a 15.2000
*CONN
*I drv:Y O
*I ram:wd_in[0] I
*I ram:wd_in[1] I
*I ram:wd_in[2] I
*I ram:wd_in[3] I
*I ram:wd_in[4] I
*I ram:wd_in[5] I
*CAP
1 drv:Y 3.0000
2 n_a:1 3.0000
3 n_a:11 1.3333
4 ram:wd_in[0] 0.2000
5 n_a:12 1.3333
6 ram:wd_in[1] 0.2000
7 n_a:13 1.3333
8 ram:wd_in[2] 0.2000
9 n_a:14 1.3333
10 ram:wd_in[3] 0.2000
11 n_a:15 1.3333
12 ram:wd_in[4] 0.2000
13 n_a:16 1.3333
14 ram:wd_in[5] 0.2000
*RES
1 drv:Y n_a:1 0.9690
2 n_a:1 n_a:11 0.2153
3 n_a:11 ram:wd_in[0] 0.0323
4 n_a:11 n_a:12 0.2153
5 n_a:12 ram:wd_in[1] 0.0323
6 n_a:12 n_a:13 0.2153
7 n_a:13 ram:wd_in[2] 0.0323
8 n_a:13 n_a:14 0.2153
9 n_a:14 ram:wd_in[3] 0.0323
10 n_a:14 n_a:15 0.2153
11 n_a:15 ram:wd_in[4] 0.0323
12 n_a:15 n_a:16 0.2153
13 n_a:16 ram:wd_in[5] 0.0323
*END

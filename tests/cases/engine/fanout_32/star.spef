*SPEF "IEEE 1481-1998"
*DESIGN "fanout_32"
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

*D_NET clk 9.6000
*CONN
*P clk I
*I t23:CLK I
*I t22:CLK I
*I t21:CLK I
*I t20:CLK I
*I t19:CLK I
*I t18:CLK I
*I t17:CLK I
*I t16:CLK I
*I t15:CLK I
*I t14:CLK I
*I t13:CLK I
*I t12:CLK I
*I t11:CLK I
*I t10:CLK I
*I t9:CLK I
*I t8:CLK I
*I t7:CLK I
*I t6:CLK I
*I t5:CLK I
*I t4:CLK I
*I t3:CLK I
*I t2:CLK I
*I t1:CLK I
*I t0:CLK I
*I p7:CLK I
*I p6:CLK I
*I p5:CLK I
*I p4:CLK I
*I p3:CLK I
*I p2:CLK I
*I p1:CLK I
*I p0:CLK I
*CAP
1 t23:CLK 0.3000
2 t22:CLK 0.3000
3 t21:CLK 0.3000
4 t20:CLK 0.3000
5 t19:CLK 0.3000
6 t18:CLK 0.3000
7 t17:CLK 0.3000
8 t16:CLK 0.3000
9 t15:CLK 0.3000
10 t14:CLK 0.3000
11 t13:CLK 0.3000
12 t12:CLK 0.3000
13 t11:CLK 0.3000
14 t10:CLK 0.3000
15 t9:CLK 0.3000
16 t8:CLK 0.3000
17 t7:CLK 0.3000
18 t6:CLK 0.3000
19 t5:CLK 0.3000
20 t4:CLK 0.3000
21 t3:CLK 0.3000
22 t2:CLK 0.3000
23 t1:CLK 0.3000
24 t0:CLK 0.3000
25 p7:CLK 0.3000
26 p6:CLK 0.3000
27 p5:CLK 0.3000
28 p4:CLK 0.3000
29 p3:CLK 0.3000
30 p2:CLK 0.3000
31 p1:CLK 0.3000
32 p0:CLK 0.3000
*RES
1 clk t23:CLK 0.0200
2 clk t22:CLK 0.0200
3 clk t21:CLK 0.0200
4 clk t20:CLK 0.0200
5 clk t19:CLK 0.0200
6 clk t18:CLK 0.0200
7 clk t17:CLK 0.0200
8 clk t16:CLK 0.0200
9 clk t15:CLK 0.0200
10 clk t14:CLK 0.0200
11 clk t13:CLK 0.0200
12 clk t12:CLK 0.0200
13 clk t11:CLK 0.0200
14 clk t10:CLK 0.0200
15 clk t9:CLK 0.0200
16 clk t8:CLK 0.0200
17 clk t7:CLK 0.0200
18 clk t6:CLK 0.0200
19 clk t5:CLK 0.0200
20 clk t4:CLK 0.0200
21 clk t3:CLK 0.0200
22 clk t2:CLK 0.0200
23 clk t1:CLK 0.0200
24 clk t0:CLK 0.0200
25 clk p7:CLK 0.0200
26 clk p6:CLK 0.0200
27 clk p5:CLK 0.0200
28 clk p4:CLK 0.0200
29 clk p3:CLK 0.0200
30 clk p2:CLK 0.0200
31 clk p1:CLK 0.0200
32 clk p0:CLK 0.0200
*END

*D_NET d 0.3000
*CONN
*P d I
*I drv:A I
*CAP
1 drv:A 0.3000
*RES
1 d drv:A 0.0200
*END

*D_NET n_a 2.7000
*CONN
*I drv:Y O
*I p7:D I
*I p6:D I
*I p5:D I
*I p4:D I
*I p3:D I
*I p2:D I
*I p1:D I
*I p0:D I
*I b:A I
*CAP
1 p7:D 0.3000
2 p6:D 0.3000
3 p5:D 0.3000
4 p4:D 0.3000
5 p3:D 0.3000
6 p2:D 0.3000
7 p1:D 0.3000
8 p0:D 0.3000
9 b:A 0.3000
*RES
1 drv:Y p7:D 0.0200
2 drv:Y p6:D 0.0200
3 drv:Y p5:D 0.0200
4 drv:Y p4:D 0.0200
5 drv:Y p3:D 0.0200
6 drv:Y p2:D 0.0200
7 drv:Y p1:D 0.0200
8 drv:Y p0:D 0.0200
9 drv:Y b:A 0.0200
*END

*D_NET n_t 7.2000
*CONN
*I b:Y O
*I t23:D I
*I t22:D I
*I t21:D I
*I t20:D I
*I t19:D I
*I t18:D I
*I t17:D I
*I t16:D I
*I t15:D I
*I t14:D I
*I t13:D I
*I t12:D I
*I t11:D I
*I t10:D I
*I t9:D I
*I t8:D I
*I t7:D I
*I t6:D I
*I t5:D I
*I t4:D I
*I t3:D I
*I t2:D I
*I t1:D I
*I t0:D I
*CAP
1 t23:D 0.3000
2 t22:D 0.3000
3 t21:D 0.3000
4 t20:D 0.3000
5 t19:D 0.3000
6 t18:D 0.3000
7 t17:D 0.3000
8 t16:D 0.3000
9 t15:D 0.3000
10 t14:D 0.3000
11 t13:D 0.3000
12 t12:D 0.3000
13 t11:D 0.3000
14 t10:D 0.3000
15 t9:D 0.3000
16 t8:D 0.3000
17 t7:D 0.3000
18 t6:D 0.3000
19 t5:D 0.3000
20 t4:D 0.3000
21 t3:D 0.3000
22 t2:D 0.3000
23 t1:D 0.3000
24 t0:D 0.3000
*RES
1 b:Y t23:D 0.0200
2 b:Y t22:D 0.0200
3 b:Y t21:D 0.0200
4 b:Y t20:D 0.0200
5 b:Y t19:D 0.0200
6 b:Y t18:D 0.0200
7 b:Y t17:D 0.0200
8 b:Y t16:D 0.0200
9 b:Y t15:D 0.0200
10 b:Y t14:D 0.0200
11 b:Y t13:D 0.0200
12 b:Y t12:D 0.0200
13 b:Y t11:D 0.0200
14 b:Y t10:D 0.0200
15 b:Y t9:D 0.0200
16 b:Y t8:D 0.0200
17 b:Y t7:D 0.0200
18 b:Y t6:D 0.0200
19 b:Y t5:D 0.0200
20 b:Y t4:D 0.0200
21 b:Y t3:D 0.0200
22 b:Y t2:D 0.0200
23 b:Y t1:D 0.0200
24 b:Y t0:D 0.0200
*END

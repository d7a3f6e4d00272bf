*SPEF "IEEE 1481-1998"
*DESIGN "slew_limit"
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

*D_NET n_a 30.5000
*CONN
*I drv:Y O
*I b:A I
*I l:D I
*CAP
1 drv:Y 0.1000
2 b:A 0.2000
3 n_a:1 10.0000
4 n_a:2 10.0000
5 n_a:3 10.0000
6 l:D 0.2000
*RES
1 drv:Y b:A 0.0200
2 drv:Y n_a:1 1.8200
3 n_a:1 n_a:2 1.8200
4 n_a:2 n_a:3 1.8200
5 n_a:3 l:D 0.0500
*END

*D_NET n_t 0.3000
*CONN
*I b:Y O
*I t:D I
*CAP
1 t:D 0.3000
*RES
1 b:Y t:D 0.0200
*END

*SPEF "IEEE 1481-1998"
*DESIGN "greedy_batches"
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
*I drv_a:A I
*CAP
1 drv_a:A 0.3000
*RES
1 a drv_a:A 0.0200
*END

*D_NET b 0.3000
*CONN
*P b I
*I drv_b:A I
*CAP
1 drv_b:A 0.3000
*RES
1 b drv_b:A 0.0200
*END

*D_NET n_a 24.0000
*CONN
*I drv_a:Y O
*I l79:A I
*I l78:A I
*I l77:A I
*I l76:A I
*I l75:A I
*I l74:A I
*I l73:A I
*I l72:A I
*I l71:A I
*I l70:A I
*I l69:A I
*I l68:A I
*I l67:A I
*I l66:A I
*I l65:A I
*I l64:A I
*I l63:A I
*I l62:A I
*I l61:A I
*I l60:A I
*I l59:A I
*I l58:A I
*I l57:A I
*I l56:A I
*I l55:A I
*I l54:A I
*I l53:A I
*I l52:A I
*I l51:A I
*I l50:A I
*I l49:A I
*I l48:A I
*I l47:A I
*I l46:A I
*I l45:A I
*I l44:A I
*I l43:A I
*I l42:A I
*I l41:A I
*I l40:A I
*I l39:A I
*I l38:A I
*I l37:A I
*I l36:A I
*I l35:A I
*I l34:A I
*I l33:A I
*I l32:A I
*I l31:A I
*I l30:A I
*I l29:A I
*I l28:A I
*I l27:A I
*I l26:A I
*I l25:A I
*I l24:A I
*I l23:A I
*I l22:A I
*I l21:A I
*I l20:A I
*I l19:A I
*I l18:A I
*I l17:A I
*I l16:A I
*I l15:A I
*I l14:A I
*I l13:A I
*I l12:A I
*I l11:A I
*I l10:A I
*I l9:A I
*I l8:A I
*I l7:A I
*I l6:A I
*I l5:A I
*I l4:A I
*I l3:A I
*I l2:A I
*I l1:A I
*I l0:A I
*CAP
1 l79:A 0.3000
2 l78:A 0.3000
3 l77:A 0.3000
4 l76:A 0.3000
5 l75:A 0.3000
6 l74:A 0.3000
7 l73:A 0.3000
8 l72:A 0.3000
9 l71:A 0.3000
10 l70:A 0.3000
11 l69:A 0.3000
12 l68:A 0.3000
13 l67:A 0.3000
14 l66:A 0.3000
15 l65:A 0.3000
16 l64:A 0.3000
17 l63:A 0.3000
18 l62:A 0.3000
19 l61:A 0.3000
20 l60:A 0.3000
21 l59:A 0.3000
22 l58:A 0.3000
23 l57:A 0.3000
24 l56:A 0.3000
25 l55:A 0.3000
26 l54:A 0.3000
27 l53:A 0.3000
28 l52:A 0.3000
29 l51:A 0.3000
30 l50:A 0.3000
31 l49:A 0.3000
32 l48:A 0.3000
33 l47:A 0.3000
34 l46:A 0.3000
35 l45:A 0.3000
36 l44:A 0.3000
37 l43:A 0.3000
38 l42:A 0.3000
39 l41:A 0.3000
40 l40:A 0.3000
41 l39:A 0.3000
42 l38:A 0.3000
43 l37:A 0.3000
44 l36:A 0.3000
45 l35:A 0.3000
46 l34:A 0.3000
47 l33:A 0.3000
48 l32:A 0.3000
49 l31:A 0.3000
50 l30:A 0.3000
51 l29:A 0.3000
52 l28:A 0.3000
53 l27:A 0.3000
54 l26:A 0.3000
55 l25:A 0.3000
56 l24:A 0.3000
57 l23:A 0.3000
58 l22:A 0.3000
59 l21:A 0.3000
60 l20:A 0.3000
61 l19:A 0.3000
62 l18:A 0.3000
63 l17:A 0.3000
64 l16:A 0.3000
65 l15:A 0.3000
66 l14:A 0.3000
67 l13:A 0.3000
68 l12:A 0.3000
69 l11:A 0.3000
70 l10:A 0.3000
71 l9:A 0.3000
72 l8:A 0.3000
73 l7:A 0.3000
74 l6:A 0.3000
75 l5:A 0.3000
76 l4:A 0.3000
77 l3:A 0.3000
78 l2:A 0.3000
79 l1:A 0.3000
80 l0:A 0.3000
*RES
1 drv_a:Y l79:A 0.0200
2 drv_a:Y l78:A 0.0200
3 drv_a:Y l77:A 0.0200
4 drv_a:Y l76:A 0.0200
5 drv_a:Y l75:A 0.0200
6 drv_a:Y l74:A 0.0200
7 drv_a:Y l73:A 0.0200
8 drv_a:Y l72:A 0.0200
9 drv_a:Y l71:A 0.0200
10 drv_a:Y l70:A 0.0200
11 drv_a:Y l69:A 0.0200
12 drv_a:Y l68:A 0.0200
13 drv_a:Y l67:A 0.0200
14 drv_a:Y l66:A 0.0200
15 drv_a:Y l65:A 0.0200
16 drv_a:Y l64:A 0.0200
17 drv_a:Y l63:A 0.0200
18 drv_a:Y l62:A 0.0200
19 drv_a:Y l61:A 0.0200
20 drv_a:Y l60:A 0.0200
21 drv_a:Y l59:A 0.0200
22 drv_a:Y l58:A 0.0200
23 drv_a:Y l57:A 0.0200
24 drv_a:Y l56:A 0.0200
25 drv_a:Y l55:A 0.0200
26 drv_a:Y l54:A 0.0200
27 drv_a:Y l53:A 0.0200
28 drv_a:Y l52:A 0.0200
29 drv_a:Y l51:A 0.0200
30 drv_a:Y l50:A 0.0200
31 drv_a:Y l49:A 0.0200
32 drv_a:Y l48:A 0.0200
33 drv_a:Y l47:A 0.0200
34 drv_a:Y l46:A 0.0200
35 drv_a:Y l45:A 0.0200
36 drv_a:Y l44:A 0.0200
37 drv_a:Y l43:A 0.0200
38 drv_a:Y l42:A 0.0200
39 drv_a:Y l41:A 0.0200
40 drv_a:Y l40:A 0.0200
41 drv_a:Y l39:A 0.0200
42 drv_a:Y l38:A 0.0200
43 drv_a:Y l37:A 0.0200
44 drv_a:Y l36:A 0.0200
45 drv_a:Y l35:A 0.0200
46 drv_a:Y l34:A 0.0200
47 drv_a:Y l33:A 0.0200
48 drv_a:Y l32:A 0.0200
49 drv_a:Y l31:A 0.0200
50 drv_a:Y l30:A 0.0200
51 drv_a:Y l29:A 0.0200
52 drv_a:Y l28:A 0.0200
53 drv_a:Y l27:A 0.0200
54 drv_a:Y l26:A 0.0200
55 drv_a:Y l25:A 0.0200
56 drv_a:Y l24:A 0.0200
57 drv_a:Y l23:A 0.0200
58 drv_a:Y l22:A 0.0200
59 drv_a:Y l21:A 0.0200
60 drv_a:Y l20:A 0.0200
61 drv_a:Y l19:A 0.0200
62 drv_a:Y l18:A 0.0200
63 drv_a:Y l17:A 0.0200
64 drv_a:Y l16:A 0.0200
65 drv_a:Y l15:A 0.0200
66 drv_a:Y l14:A 0.0200
67 drv_a:Y l13:A 0.0200
68 drv_a:Y l12:A 0.0200
69 drv_a:Y l11:A 0.0200
70 drv_a:Y l10:A 0.0200
71 drv_a:Y l9:A 0.0200
72 drv_a:Y l8:A 0.0200
73 drv_a:Y l7:A 0.0200
74 drv_a:Y l6:A 0.0200
75 drv_a:Y l5:A 0.0200
76 drv_a:Y l4:A 0.0200
77 drv_a:Y l3:A 0.0200
78 drv_a:Y l2:A 0.0200
79 drv_a:Y l1:A 0.0200
80 drv_a:Y l0:A 0.0200
*END

*D_NET n_b 80.0000
*CONN
*I drv_b:Y O
*I m15:A I
*I m14:A I
*I m13:A I
*I m12:A I
*I m11:A I
*I m10:A I
*I m9:A I
*I m8:A I
*I m7:A I
*I m6:A I
*I m5:A I
*I m4:A I
*I m3:A I
*I m2:A I
*I m1:A I
*I m0:A I
*CAP
1 m15:A 5.0000
2 m14:A 5.0000
3 m13:A 5.0000
4 m12:A 5.0000
5 m11:A 5.0000
6 m10:A 5.0000
7 m9:A 5.0000
8 m8:A 5.0000
9 m7:A 5.0000
10 m6:A 5.0000
11 m5:A 5.0000
12 m4:A 5.0000
13 m3:A 5.0000
14 m2:A 5.0000
15 m1:A 5.0000
16 m0:A 5.0000
*RES
1 drv_b:Y m15:A 0.0200
2 drv_b:Y m14:A 0.0200
3 drv_b:Y m13:A 0.0200
4 drv_b:Y m12:A 0.0200
5 drv_b:Y m11:A 0.0200
6 drv_b:Y m10:A 0.0200
7 drv_b:Y m9:A 0.0200
8 drv_b:Y m8:A 0.0200
9 drv_b:Y m7:A 0.0200
10 drv_b:Y m6:A 0.0200
11 drv_b:Y m5:A 0.0200
12 drv_b:Y m4:A 0.0200
13 drv_b:Y m3:A 0.0200
14 drv_b:Y m2:A 0.0200
15 drv_b:Y m1:A 0.0200
16 drv_b:Y m0:A 0.0200
*END

*D_NET y0 0.3000
*CONN
*I l0:Y O
*P y0 O
*CAP
1 y0 0.3000
*RES
1 l0:Y y0 0.0200
*END

*D_NET y1 0.3000
*CONN
*I l1:Y O
*P y1 O
*CAP
1 y1 0.3000
*RES
1 l1:Y y1 0.0200
*END

*D_NET y10 0.3000
*CONN
*I l10:Y O
*P y10 O
*CAP
1 y10 0.3000
*RES
1 l10:Y y10 0.0200
*END

*D_NET y11 0.3000
*CONN
*I l11:Y O
*P y11 O
*CAP
1 y11 0.3000
*RES
1 l11:Y y11 0.0200
*END

*D_NET y12 0.3000
*CONN
*I l12:Y O
*P y12 O
*CAP
1 y12 0.3000
*RES
1 l12:Y y12 0.0200
*END

*D_NET y13 0.3000
*CONN
*I l13:Y O
*P y13 O
*CAP
1 y13 0.3000
*RES
1 l13:Y y13 0.0200
*END

*D_NET y14 0.3000
*CONN
*I l14:Y O
*P y14 O
*CAP
1 y14 0.3000
*RES
1 l14:Y y14 0.0200
*END

*D_NET y15 0.3000
*CONN
*I l15:Y O
*P y15 O
*CAP
1 y15 0.3000
*RES
1 l15:Y y15 0.0200
*END

*D_NET y16 0.3000
*CONN
*I l16:Y O
*P y16 O
*CAP
1 y16 0.3000
*RES
1 l16:Y y16 0.0200
*END

*D_NET y17 0.3000
*CONN
*I l17:Y O
*P y17 O
*CAP
1 y17 0.3000
*RES
1 l17:Y y17 0.0200
*END

*D_NET y18 0.3000
*CONN
*I l18:Y O
*P y18 O
*CAP
1 y18 0.3000
*RES
1 l18:Y y18 0.0200
*END

*D_NET y19 0.3000
*CONN
*I l19:Y O
*P y19 O
*CAP
1 y19 0.3000
*RES
1 l19:Y y19 0.0200
*END

*D_NET y2 0.3000
*CONN
*I l2:Y O
*P y2 O
*CAP
1 y2 0.3000
*RES
1 l2:Y y2 0.0200
*END

*D_NET y20 0.3000
*CONN
*I l20:Y O
*P y20 O
*CAP
1 y20 0.3000
*RES
1 l20:Y y20 0.0200
*END

*D_NET y21 0.3000
*CONN
*I l21:Y O
*P y21 O
*CAP
1 y21 0.3000
*RES
1 l21:Y y21 0.0200
*END

*D_NET y22 0.3000
*CONN
*I l22:Y O
*P y22 O
*CAP
1 y22 0.3000
*RES
1 l22:Y y22 0.0200
*END

*D_NET y23 0.3000
*CONN
*I l23:Y O
*P y23 O
*CAP
1 y23 0.3000
*RES
1 l23:Y y23 0.0200
*END

*D_NET y24 0.3000
*CONN
*I l24:Y O
*P y24 O
*CAP
1 y24 0.3000
*RES
1 l24:Y y24 0.0200
*END

*D_NET y25 0.3000
*CONN
*I l25:Y O
*P y25 O
*CAP
1 y25 0.3000
*RES
1 l25:Y y25 0.0200
*END

*D_NET y26 0.3000
*CONN
*I l26:Y O
*P y26 O
*CAP
1 y26 0.3000
*RES
1 l26:Y y26 0.0200
*END

*D_NET y27 0.3000
*CONN
*I l27:Y O
*P y27 O
*CAP
1 y27 0.3000
*RES
1 l27:Y y27 0.0200
*END

*D_NET y28 0.3000
*CONN
*I l28:Y O
*P y28 O
*CAP
1 y28 0.3000
*RES
1 l28:Y y28 0.0200
*END

*D_NET y29 0.3000
*CONN
*I l29:Y O
*P y29 O
*CAP
1 y29 0.3000
*RES
1 l29:Y y29 0.0200
*END

*D_NET y3 0.3000
*CONN
*I l3:Y O
*P y3 O
*CAP
1 y3 0.3000
*RES
1 l3:Y y3 0.0200
*END

*D_NET y30 0.3000
*CONN
*I l30:Y O
*P y30 O
*CAP
1 y30 0.3000
*RES
1 l30:Y y30 0.0200
*END

*D_NET y31 0.3000
*CONN
*I l31:Y O
*P y31 O
*CAP
1 y31 0.3000
*RES
1 l31:Y y31 0.0200
*END

*D_NET y32 0.3000
*CONN
*I l32:Y O
*P y32 O
*CAP
1 y32 0.3000
*RES
1 l32:Y y32 0.0200
*END

*D_NET y33 0.3000
*CONN
*I l33:Y O
*P y33 O
*CAP
1 y33 0.3000
*RES
1 l33:Y y33 0.0200
*END

*D_NET y34 0.3000
*CONN
*I l34:Y O
*P y34 O
*CAP
1 y34 0.3000
*RES
1 l34:Y y34 0.0200
*END

*D_NET y35 0.3000
*CONN
*I l35:Y O
*P y35 O
*CAP
1 y35 0.3000
*RES
1 l35:Y y35 0.0200
*END

*D_NET y36 0.3000
*CONN
*I l36:Y O
*P y36 O
*CAP
1 y36 0.3000
*RES
1 l36:Y y36 0.0200
*END

*D_NET y37 0.3000
*CONN
*I l37:Y O
*P y37 O
*CAP
1 y37 0.3000
*RES
1 l37:Y y37 0.0200
*END

*D_NET y38 0.3000
*CONN
*I l38:Y O
*P y38 O
*CAP
1 y38 0.3000
*RES
1 l38:Y y38 0.0200
*END

*D_NET y39 0.3000
*CONN
*I l39:Y O
*P y39 O
*CAP
1 y39 0.3000
*RES
1 l39:Y y39 0.0200
*END

*D_NET y4 0.3000
*CONN
*I l4:Y O
*P y4 O
*CAP
1 y4 0.3000
*RES
1 l4:Y y4 0.0200
*END

*D_NET y40 0.3000
*CONN
*I l40:Y O
*P y40 O
*CAP
1 y40 0.3000
*RES
1 l40:Y y40 0.0200
*END

*D_NET y41 0.3000
*CONN
*I l41:Y O
*P y41 O
*CAP
1 y41 0.3000
*RES
1 l41:Y y41 0.0200
*END

*D_NET y42 0.3000
*CONN
*I l42:Y O
*P y42 O
*CAP
1 y42 0.3000
*RES
1 l42:Y y42 0.0200
*END

*D_NET y43 0.3000
*CONN
*I l43:Y O
*P y43 O
*CAP
1 y43 0.3000
*RES
1 l43:Y y43 0.0200
*END

*D_NET y44 0.3000
*CONN
*I l44:Y O
*P y44 O
*CAP
1 y44 0.3000
*RES
1 l44:Y y44 0.0200
*END

*D_NET y45 0.3000
*CONN
*I l45:Y O
*P y45 O
*CAP
1 y45 0.3000
*RES
1 l45:Y y45 0.0200
*END

*D_NET y46 0.3000
*CONN
*I l46:Y O
*P y46 O
*CAP
1 y46 0.3000
*RES
1 l46:Y y46 0.0200
*END

*D_NET y47 0.3000
*CONN
*I l47:Y O
*P y47 O
*CAP
1 y47 0.3000
*RES
1 l47:Y y47 0.0200
*END

*D_NET y48 0.3000
*CONN
*I l48:Y O
*P y48 O
*CAP
1 y48 0.3000
*RES
1 l48:Y y48 0.0200
*END

*D_NET y49 0.3000
*CONN
*I l49:Y O
*P y49 O
*CAP
1 y49 0.3000
*RES
1 l49:Y y49 0.0200
*END

*D_NET y5 0.3000
*CONN
*I l5:Y O
*P y5 O
*CAP
1 y5 0.3000
*RES
1 l5:Y y5 0.0200
*END

*D_NET y50 0.3000
*CONN
*I l50:Y O
*P y50 O
*CAP
1 y50 0.3000
*RES
1 l50:Y y50 0.0200
*END

*D_NET y51 0.3000
*CONN
*I l51:Y O
*P y51 O
*CAP
1 y51 0.3000
*RES
1 l51:Y y51 0.0200
*END

*D_NET y52 0.3000
*CONN
*I l52:Y O
*P y52 O
*CAP
1 y52 0.3000
*RES
1 l52:Y y52 0.0200
*END

*D_NET y53 0.3000
*CONN
*I l53:Y O
*P y53 O
*CAP
1 y53 0.3000
*RES
1 l53:Y y53 0.0200
*END

*D_NET y54 0.3000
*CONN
*I l54:Y O
*P y54 O
*CAP
1 y54 0.3000
*RES
1 l54:Y y54 0.0200
*END

*D_NET y55 0.3000
*CONN
*I l55:Y O
*P y55 O
*CAP
1 y55 0.3000
*RES
1 l55:Y y55 0.0200
*END

*D_NET y56 0.3000
*CONN
*I l56:Y O
*P y56 O
*CAP
1 y56 0.3000
*RES
1 l56:Y y56 0.0200
*END

*D_NET y57 0.3000
*CONN
*I l57:Y O
*P y57 O
*CAP
1 y57 0.3000
*RES
1 l57:Y y57 0.0200
*END

*D_NET y58 0.3000
*CONN
*I l58:Y O
*P y58 O
*CAP
1 y58 0.3000
*RES
1 l58:Y y58 0.0200
*END

*D_NET y59 0.3000
*CONN
*I l59:Y O
*P y59 O
*CAP
1 y59 0.3000
*RES
1 l59:Y y59 0.0200
*END

*D_NET y6 0.3000
*CONN
*I l6:Y O
*P y6 O
*CAP
1 y6 0.3000
*RES
1 l6:Y y6 0.0200
*END

*D_NET y60 0.3000
*CONN
*I l60:Y O
*P y60 O
*CAP
1 y60 0.3000
*RES
1 l60:Y y60 0.0200
*END

*D_NET y61 0.3000
*CONN
*I l61:Y O
*P y61 O
*CAP
1 y61 0.3000
*RES
1 l61:Y y61 0.0200
*END

*D_NET y62 0.3000
*CONN
*I l62:Y O
*P y62 O
*CAP
1 y62 0.3000
*RES
1 l62:Y y62 0.0200
*END

*D_NET y63 0.3000
*CONN
*I l63:Y O
*P y63 O
*CAP
1 y63 0.3000
*RES
1 l63:Y y63 0.0200
*END

*D_NET y64 0.3000
*CONN
*I l64:Y O
*P y64 O
*CAP
1 y64 0.3000
*RES
1 l64:Y y64 0.0200
*END

*D_NET y65 0.3000
*CONN
*I l65:Y O
*P y65 O
*CAP
1 y65 0.3000
*RES
1 l65:Y y65 0.0200
*END

*D_NET y66 0.3000
*CONN
*I l66:Y O
*P y66 O
*CAP
1 y66 0.3000
*RES
1 l66:Y y66 0.0200
*END

*D_NET y67 0.3000
*CONN
*I l67:Y O
*P y67 O
*CAP
1 y67 0.3000
*RES
1 l67:Y y67 0.0200
*END

*D_NET y68 0.3000
*CONN
*I l68:Y O
*P y68 O
*CAP
1 y68 0.3000
*RES
1 l68:Y y68 0.0200
*END

*D_NET y69 0.3000
*CONN
*I l69:Y O
*P y69 O
*CAP
1 y69 0.3000
*RES
1 l69:Y y69 0.0200
*END

*D_NET y7 0.3000
*CONN
*I l7:Y O
*P y7 O
*CAP
1 y7 0.3000
*RES
1 l7:Y y7 0.0200
*END

*D_NET y70 0.3000
*CONN
*I l70:Y O
*P y70 O
*CAP
1 y70 0.3000
*RES
1 l70:Y y70 0.0200
*END

*D_NET y71 0.3000
*CONN
*I l71:Y O
*P y71 O
*CAP
1 y71 0.3000
*RES
1 l71:Y y71 0.0200
*END

*D_NET y72 0.3000
*CONN
*I l72:Y O
*P y72 O
*CAP
1 y72 0.3000
*RES
1 l72:Y y72 0.0200
*END

*D_NET y73 0.3000
*CONN
*I l73:Y O
*P y73 O
*CAP
1 y73 0.3000
*RES
1 l73:Y y73 0.0200
*END

*D_NET y74 0.3000
*CONN
*I l74:Y O
*P y74 O
*CAP
1 y74 0.3000
*RES
1 l74:Y y74 0.0200
*END

*D_NET y75 0.3000
*CONN
*I l75:Y O
*P y75 O
*CAP
1 y75 0.3000
*RES
1 l75:Y y75 0.0200
*END

*D_NET y76 0.3000
*CONN
*I l76:Y O
*P y76 O
*CAP
1 y76 0.3000
*RES
1 l76:Y y76 0.0200
*END

*D_NET y77 0.3000
*CONN
*I l77:Y O
*P y77 O
*CAP
1 y77 0.3000
*RES
1 l77:Y y77 0.0200
*END

*D_NET y78 0.3000
*CONN
*I l78:Y O
*P y78 O
*CAP
1 y78 0.3000
*RES
1 l78:Y y78 0.0200
*END

*D_NET y79 0.3000
*CONN
*I l79:Y O
*P y79 O
*CAP
1 y79 0.3000
*RES
1 l79:Y y79 0.0200
*END

*D_NET y8 0.3000
*CONN
*I l8:Y O
*P y8 O
*CAP
1 y8 0.3000
*RES
1 l8:Y y8 0.0200
*END

*D_NET y9 0.3000
*CONN
*I l9:Y O
*P y9 O
*CAP
1 y9 0.3000
*RES
1 l9:Y y9 0.0200
*END

*D_NET z0 0.3000
*CONN
*I m0:Y O
*P z0 O
*CAP
1 z0 0.3000
*RES
1 m0:Y z0 0.0200
*END

*D_NET z1 0.3000
*CONN
*I m1:Y O
*P z1 O
*CAP
1 z1 0.3000
*RES
1 m1:Y z1 0.0200
*END

*D_NET z10 0.3000
*CONN
*I m10:Y O
*P z10 O
*CAP
1 z10 0.3000
*RES
1 m10:Y z10 0.0200
*END

*D_NET z11 0.3000
*CONN
*I m11:Y O
*P z11 O
*CAP
1 z11 0.3000
*RES
1 m11:Y z11 0.0200
*END

*D_NET z12 0.3000
*CONN
*I m12:Y O
*P z12 O
*CAP
1 z12 0.3000
*RES
1 m12:Y z12 0.0200
*END

*D_NET z13 0.3000
*CONN
*I m13:Y O
*P z13 O
*CAP
1 z13 0.3000
*RES
1 m13:Y z13 0.0200
*END

*D_NET z14 0.3000
*CONN
*I m14:Y O
*P z14 O
*CAP
1 z14 0.3000
*RES
1 m14:Y z14 0.0200
*END

*D_NET z15 0.3000
*CONN
*I m15:Y O
*P z15 O
*CAP
1 z15 0.3000
*RES
1 m15:Y z15 0.0200
*END

*D_NET z2 0.3000
*CONN
*I m2:Y O
*P z2 O
*CAP
1 z2 0.3000
*RES
1 m2:Y z2 0.0200
*END

*D_NET z3 0.3000
*CONN
*I m3:Y O
*P z3 O
*CAP
1 z3 0.3000
*RES
1 m3:Y z3 0.0200
*END

*D_NET z4 0.3000
*CONN
*I m4:Y O
*P z4 O
*CAP
1 z4 0.3000
*RES
1 m4:Y z4 0.0200
*END

*D_NET z5 0.3000
*CONN
*I m5:Y O
*P z5 O
*CAP
1 z5 0.3000
*RES
1 m5:Y z5 0.0200
*END

*D_NET z6 0.3000
*CONN
*I m6:Y O
*P z6 O
*CAP
1 z6 0.3000
*RES
1 m6:Y z6 0.0200
*END

*D_NET z7 0.3000
*CONN
*I m7:Y O
*P z7 O
*CAP
1 z7 0.3000
*RES
1 m7:Y z7 0.0200
*END

*D_NET z8 0.3000
*CONN
*I m8:Y O
*P z8 O
*CAP
1 z8 0.3000
*RES
1 m8:Y z8 0.0200
*END

*D_NET z9 0.3000
*CONN
*I m9:Y O
*P z9 O
*CAP
1 z9 0.3000
*RES
1 m9:Y z9 0.0200
*END

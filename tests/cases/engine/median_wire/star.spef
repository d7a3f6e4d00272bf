*SPEF "IEEE 1481-1998"
*DESIGN "median_wire"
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
*I c0:A I
*CAP
1 c0:A 0.3000
*RES
1 a c0:A 0.0200
*END

*D_NET clk 0.6000
*CONN
*P clk I
*I ram:clk I
*I rq:CLK I
*CAP
1 ram:clk 0.3000
2 rq:CLK 0.3000
*RES
1 clk ram:clk 0.0200
2 clk rq:CLK 0.0200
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

*D_NET n_a 0.3000
*CONN
*I drv:Y O
*I b:A I
*CAP
1 b:A 0.3000
*RES
1 drv:Y b:A 0.0010
*END

*D_NET n_t 0.6000
*CONN
*I b:Y O
*I ram:wd_in[0] I
*I ram:wd_in[1] I
*CAP
1 ram:wd_in[0] 0.3000
2 ram:wd_in[1] 0.3000
*RES
1 b:Y ram:wd_in[0] 0.0200
2 b:Y ram:wd_in[1] 0.0200
*END

*D_NET q 0.3000
*CONN
*I rq:QN O
*P q O
*CAP
1 q 0.3000
*RES
1 rq:QN q 0.0200
*END

*D_NET w1 1.0000
*CONN
*I c0:Y O
*I c1:A I
*CAP
1 c1:A 1.0000
*RES
1 c0:Y c1:A 0.0200
*END

*D_NET w10 1.0000
*CONN
*I c9:Y O
*I c10:A I
*CAP
1 c10:A 1.0000
*RES
1 c9:Y c10:A 0.0200
*END

*D_NET w100 1.0000
*CONN
*I c99:Y O
*I c100:A I
*CAP
1 c100:A 1.0000
*RES
1 c99:Y c100:A 0.0200
*END

*D_NET w101 1.0000
*CONN
*I c100:Y O
*I c101:A I
*CAP
1 c101:A 1.0000
*RES
1 c100:Y c101:A 0.0200
*END

*D_NET w102 1.0000
*CONN
*I c101:Y O
*I c102:A I
*CAP
1 c102:A 1.0000
*RES
1 c101:Y c102:A 0.0200
*END

*D_NET w103 1.0000
*CONN
*I c102:Y O
*I c103:A I
*CAP
1 c103:A 1.0000
*RES
1 c102:Y c103:A 0.0200
*END

*D_NET w104 1.0000
*CONN
*I c103:Y O
*I c104:A I
*CAP
1 c104:A 1.0000
*RES
1 c103:Y c104:A 0.0200
*END

*D_NET w105 1.0000
*CONN
*I c104:Y O
*I c105:A I
*CAP
1 c105:A 1.0000
*RES
1 c104:Y c105:A 0.0200
*END

*D_NET w106 1.0000
*CONN
*I c105:Y O
*I c106:A I
*CAP
1 c106:A 1.0000
*RES
1 c105:Y c106:A 0.0200
*END

*D_NET w107 1.0000
*CONN
*I c106:Y O
*I c107:A I
*CAP
1 c107:A 1.0000
*RES
1 c106:Y c107:A 0.0200
*END

*D_NET w108 1.0000
*CONN
*I c107:Y O
*I c108:A I
*CAP
1 c108:A 1.0000
*RES
1 c107:Y c108:A 0.0200
*END

*D_NET w109 1.0000
*CONN
*I c108:Y O
*I c109:A I
*CAP
1 c109:A 1.0000
*RES
1 c108:Y c109:A 0.0200
*END

*D_NET w11 1.0000
*CONN
*I c10:Y O
*I c11:A I
*CAP
1 c11:A 1.0000
*RES
1 c10:Y c11:A 0.0200
*END

*D_NET w110 1.0000
*CONN
*I c109:Y O
*I rq:D I
*CAP
1 rq:D 1.0000
*RES
1 c109:Y rq:D 0.0200
*END

*D_NET w12 1.0000
*CONN
*I c11:Y O
*I c12:A I
*CAP
1 c12:A 1.0000
*RES
1 c11:Y c12:A 0.0200
*END

*D_NET w13 1.0000
*CONN
*I c12:Y O
*I c13:A I
*CAP
1 c13:A 1.0000
*RES
1 c12:Y c13:A 0.0200
*END

*D_NET w14 1.0000
*CONN
*I c13:Y O
*I c14:A I
*CAP
1 c14:A 1.0000
*RES
1 c13:Y c14:A 0.0200
*END

*D_NET w15 1.0000
*CONN
*I c14:Y O
*I c15:A I
*CAP
1 c15:A 1.0000
*RES
1 c14:Y c15:A 0.0200
*END

*D_NET w16 1.0000
*CONN
*I c15:Y O
*I c16:A I
*CAP
1 c16:A 1.0000
*RES
1 c15:Y c16:A 0.0200
*END

*D_NET w17 1.0000
*CONN
*I c16:Y O
*I c17:A I
*CAP
1 c17:A 1.0000
*RES
1 c16:Y c17:A 0.0200
*END

*D_NET w18 1.0000
*CONN
*I c17:Y O
*I c18:A I
*CAP
1 c18:A 1.0000
*RES
1 c17:Y c18:A 0.0200
*END

*D_NET w19 1.0000
*CONN
*I c18:Y O
*I c19:A I
*CAP
1 c19:A 1.0000
*RES
1 c18:Y c19:A 0.0200
*END

*D_NET w2 1.0000
*CONN
*I c1:Y O
*I c2:A I
*CAP
1 c2:A 1.0000
*RES
1 c1:Y c2:A 0.0200
*END

*D_NET w20 1.0000
*CONN
*I c19:Y O
*I c20:A I
*CAP
1 c20:A 1.0000
*RES
1 c19:Y c20:A 0.0200
*END

*D_NET w21 1.0000
*CONN
*I c20:Y O
*I c21:A I
*CAP
1 c21:A 1.0000
*RES
1 c20:Y c21:A 0.0200
*END

*D_NET w22 1.0000
*CONN
*I c21:Y O
*I c22:A I
*CAP
1 c22:A 1.0000
*RES
1 c21:Y c22:A 0.0200
*END

*D_NET w23 1.0000
*CONN
*I c22:Y O
*I c23:A I
*CAP
1 c23:A 1.0000
*RES
1 c22:Y c23:A 0.0200
*END

*D_NET w24 1.0000
*CONN
*I c23:Y O
*I c24:A I
*CAP
1 c24:A 1.0000
*RES
1 c23:Y c24:A 0.0200
*END

*D_NET w25 1.0000
*CONN
*I c24:Y O
*I c25:A I
*CAP
1 c25:A 1.0000
*RES
1 c24:Y c25:A 0.0200
*END

*D_NET w26 1.0000
*CONN
*I c25:Y O
*I c26:A I
*CAP
1 c26:A 1.0000
*RES
1 c25:Y c26:A 0.0200
*END

*D_NET w27 1.0000
*CONN
*I c26:Y O
*I c27:A I
*CAP
1 c27:A 1.0000
*RES
1 c26:Y c27:A 0.0200
*END

*D_NET w28 1.0000
*CONN
*I c27:Y O
*I c28:A I
*CAP
1 c28:A 1.0000
*RES
1 c27:Y c28:A 0.0200
*END

*D_NET w29 1.0000
*CONN
*I c28:Y O
*I c29:A I
*CAP
1 c29:A 1.0000
*RES
1 c28:Y c29:A 0.0200
*END

*D_NET w3 1.0000
*CONN
*I c2:Y O
*I c3:A I
*CAP
1 c3:A 1.0000
*RES
1 c2:Y c3:A 0.0200
*END

*D_NET w30 1.0000
*CONN
*I c29:Y O
*I c30:A I
*CAP
1 c30:A 1.0000
*RES
1 c29:Y c30:A 0.0200
*END

*D_NET w31 1.0000
*CONN
*I c30:Y O
*I c31:A I
*CAP
1 c31:A 1.0000
*RES
1 c30:Y c31:A 0.0200
*END

*D_NET w32 1.0000
*CONN
*I c31:Y O
*I c32:A I
*CAP
1 c32:A 1.0000
*RES
1 c31:Y c32:A 0.0200
*END

*D_NET w33 1.0000
*CONN
*I c32:Y O
*I c33:A I
*CAP
1 c33:A 1.0000
*RES
1 c32:Y c33:A 0.0200
*END

*D_NET w34 1.0000
*CONN
*I c33:Y O
*I c34:A I
*CAP
1 c34:A 1.0000
*RES
1 c33:Y c34:A 0.0200
*END

*D_NET w35 1.0000
*CONN
*I c34:Y O
*I c35:A I
*CAP
1 c35:A 1.0000
*RES
1 c34:Y c35:A 0.0200
*END

*D_NET w36 1.0000
*CONN
*I c35:Y O
*I c36:A I
*CAP
1 c36:A 1.0000
*RES
1 c35:Y c36:A 0.0200
*END

*D_NET w37 1.0000
*CONN
*I c36:Y O
*I c37:A I
*CAP
1 c37:A 1.0000
*RES
1 c36:Y c37:A 0.0200
*END

*D_NET w38 1.0000
*CONN
*I c37:Y O
*I c38:A I
*CAP
1 c38:A 1.0000
*RES
1 c37:Y c38:A 0.0200
*END

*D_NET w39 1.0000
*CONN
*I c38:Y O
*I c39:A I
*CAP
1 c39:A 1.0000
*RES
1 c38:Y c39:A 0.0200
*END

*D_NET w4 1.0000
*CONN
*I c3:Y O
*I c4:A I
*CAP
1 c4:A 1.0000
*RES
1 c3:Y c4:A 0.0200
*END

*D_NET w40 1.0000
*CONN
*I c39:Y O
*I c40:A I
*CAP
1 c40:A 1.0000
*RES
1 c39:Y c40:A 0.0200
*END

*D_NET w41 1.0000
*CONN
*I c40:Y O
*I c41:A I
*CAP
1 c41:A 1.0000
*RES
1 c40:Y c41:A 0.0200
*END

*D_NET w42 1.0000
*CONN
*I c41:Y O
*I c42:A I
*CAP
1 c42:A 1.0000
*RES
1 c41:Y c42:A 0.0200
*END

*D_NET w43 1.0000
*CONN
*I c42:Y O
*I c43:A I
*CAP
1 c43:A 1.0000
*RES
1 c42:Y c43:A 0.0200
*END

*D_NET w44 1.0000
*CONN
*I c43:Y O
*I c44:A I
*CAP
1 c44:A 1.0000
*RES
1 c43:Y c44:A 0.0200
*END

*D_NET w45 1.0000
*CONN
*I c44:Y O
*I c45:A I
*CAP
1 c45:A 1.0000
*RES
1 c44:Y c45:A 0.0200
*END

*D_NET w46 1.0000
*CONN
*I c45:Y O
*I c46:A I
*CAP
1 c46:A 1.0000
*RES
1 c45:Y c46:A 0.0200
*END

*D_NET w47 1.0000
*CONN
*I c46:Y O
*I c47:A I
*CAP
1 c47:A 1.0000
*RES
1 c46:Y c47:A 0.0200
*END

*D_NET w48 1.0000
*CONN
*I c47:Y O
*I c48:A I
*CAP
1 c48:A 1.0000
*RES
1 c47:Y c48:A 0.0200
*END

*D_NET w49 1.0000
*CONN
*I c48:Y O
*I c49:A I
*CAP
1 c49:A 1.0000
*RES
1 c48:Y c49:A 0.0200
*END

*D_NET w5 1.0000
*CONN
*I c4:Y O
*I c5:A I
*CAP
1 c5:A 1.0000
*RES
1 c4:Y c5:A 0.0200
*END

*D_NET w50 1.0000
*CONN
*I c49:Y O
*I c50:A I
*CAP
1 c50:A 1.0000
*RES
1 c49:Y c50:A 0.0200
*END

*D_NET w51 1.0000
*CONN
*I c50:Y O
*I c51:A I
*CAP
1 c51:A 1.0000
*RES
1 c50:Y c51:A 0.0200
*END

*D_NET w52 1.0000
*CONN
*I c51:Y O
*I c52:A I
*CAP
1 c52:A 1.0000
*RES
1 c51:Y c52:A 0.0200
*END

*D_NET w53 1.0000
*CONN
*I c52:Y O
*I c53:A I
*CAP
1 c53:A 1.0000
*RES
1 c52:Y c53:A 0.0200
*END

*D_NET w54 1.0000
*CONN
*I c53:Y O
*I c54:A I
*CAP
1 c54:A 1.0000
*RES
1 c53:Y c54:A 0.0200
*END

*D_NET w55 1.0000
*CONN
*I c54:Y O
*I c55:A I
*CAP
1 c55:A 1.0000
*RES
1 c54:Y c55:A 0.0200
*END

*D_NET w56 1.0000
*CONN
*I c55:Y O
*I c56:A I
*CAP
1 c56:A 1.0000
*RES
1 c55:Y c56:A 0.0200
*END

*D_NET w57 1.0000
*CONN
*I c56:Y O
*I c57:A I
*CAP
1 c57:A 1.0000
*RES
1 c56:Y c57:A 0.0200
*END

*D_NET w58 1.0000
*CONN
*I c57:Y O
*I c58:A I
*CAP
1 c58:A 1.0000
*RES
1 c57:Y c58:A 0.0200
*END

*D_NET w59 1.0000
*CONN
*I c58:Y O
*I c59:A I
*CAP
1 c59:A 1.0000
*RES
1 c58:Y c59:A 0.0200
*END

*D_NET w6 1.0000
*CONN
*I c5:Y O
*I c6:A I
*CAP
1 c6:A 1.0000
*RES
1 c5:Y c6:A 0.0200
*END

*D_NET w60 1.0000
*CONN
*I c59:Y O
*I c60:A I
*CAP
1 c60:A 1.0000
*RES
1 c59:Y c60:A 0.0200
*END

*D_NET w61 1.0000
*CONN
*I c60:Y O
*I c61:A I
*CAP
1 c61:A 1.0000
*RES
1 c60:Y c61:A 0.0200
*END

*D_NET w62 1.0000
*CONN
*I c61:Y O
*I c62:A I
*CAP
1 c62:A 1.0000
*RES
1 c61:Y c62:A 0.0200
*END

*D_NET w63 1.0000
*CONN
*I c62:Y O
*I c63:A I
*CAP
1 c63:A 1.0000
*RES
1 c62:Y c63:A 0.0200
*END

*D_NET w64 1.0000
*CONN
*I c63:Y O
*I c64:A I
*CAP
1 c64:A 1.0000
*RES
1 c63:Y c64:A 0.0200
*END

*D_NET w65 1.0000
*CONN
*I c64:Y O
*I c65:A I
*CAP
1 c65:A 1.0000
*RES
1 c64:Y c65:A 0.0200
*END

*D_NET w66 1.0000
*CONN
*I c65:Y O
*I c66:A I
*CAP
1 c66:A 1.0000
*RES
1 c65:Y c66:A 0.0200
*END

*D_NET w67 1.0000
*CONN
*I c66:Y O
*I c67:A I
*CAP
1 c67:A 1.0000
*RES
1 c66:Y c67:A 0.0200
*END

*D_NET w68 1.0000
*CONN
*I c67:Y O
*I c68:A I
*CAP
1 c68:A 1.0000
*RES
1 c67:Y c68:A 0.0200
*END

*D_NET w69 1.0000
*CONN
*I c68:Y O
*I c69:A I
*CAP
1 c69:A 1.0000
*RES
1 c68:Y c69:A 0.0200
*END

*D_NET w7 1.0000
*CONN
*I c6:Y O
*I c7:A I
*CAP
1 c7:A 1.0000
*RES
1 c6:Y c7:A 0.0200
*END

*D_NET w70 1.0000
*CONN
*I c69:Y O
*I c70:A I
*CAP
1 c70:A 1.0000
*RES
1 c69:Y c70:A 0.0200
*END

*D_NET w71 1.0000
*CONN
*I c70:Y O
*I c71:A I
*CAP
1 c71:A 1.0000
*RES
1 c70:Y c71:A 0.0200
*END

*D_NET w72 1.0000
*CONN
*I c71:Y O
*I c72:A I
*CAP
1 c72:A 1.0000
*RES
1 c71:Y c72:A 0.0200
*END

*D_NET w73 1.0000
*CONN
*I c72:Y O
*I c73:A I
*CAP
1 c73:A 1.0000
*RES
1 c72:Y c73:A 0.0200
*END

*D_NET w74 1.0000
*CONN
*I c73:Y O
*I c74:A I
*CAP
1 c74:A 1.0000
*RES
1 c73:Y c74:A 0.0200
*END

*D_NET w75 1.0000
*CONN
*I c74:Y O
*I c75:A I
*CAP
1 c75:A 1.0000
*RES
1 c74:Y c75:A 0.0200
*END

*D_NET w76 1.0000
*CONN
*I c75:Y O
*I c76:A I
*CAP
1 c76:A 1.0000
*RES
1 c75:Y c76:A 0.0200
*END

*D_NET w77 1.0000
*CONN
*I c76:Y O
*I c77:A I
*CAP
1 c77:A 1.0000
*RES
1 c76:Y c77:A 0.0200
*END

*D_NET w78 1.0000
*CONN
*I c77:Y O
*I c78:A I
*CAP
1 c78:A 1.0000
*RES
1 c77:Y c78:A 0.0200
*END

*D_NET w79 1.0000
*CONN
*I c78:Y O
*I c79:A I
*CAP
1 c79:A 1.0000
*RES
1 c78:Y c79:A 0.0200
*END

*D_NET w8 1.0000
*CONN
*I c7:Y O
*I c8:A I
*CAP
1 c8:A 1.0000
*RES
1 c7:Y c8:A 0.0200
*END

*D_NET w80 1.0000
*CONN
*I c79:Y O
*I c80:A I
*CAP
1 c80:A 1.0000
*RES
1 c79:Y c80:A 0.0200
*END

*D_NET w81 1.0000
*CONN
*I c80:Y O
*I c81:A I
*CAP
1 c81:A 1.0000
*RES
1 c80:Y c81:A 0.0200
*END

*D_NET w82 1.0000
*CONN
*I c81:Y O
*I c82:A I
*CAP
1 c82:A 1.0000
*RES
1 c81:Y c82:A 0.0200
*END

*D_NET w83 1.0000
*CONN
*I c82:Y O
*I c83:A I
*CAP
1 c83:A 1.0000
*RES
1 c82:Y c83:A 0.0200
*END

*D_NET w84 1.0000
*CONN
*I c83:Y O
*I c84:A I
*CAP
1 c84:A 1.0000
*RES
1 c83:Y c84:A 0.0200
*END

*D_NET w85 1.0000
*CONN
*I c84:Y O
*I c85:A I
*CAP
1 c85:A 1.0000
*RES
1 c84:Y c85:A 0.0200
*END

*D_NET w86 1.0000
*CONN
*I c85:Y O
*I c86:A I
*CAP
1 c86:A 1.0000
*RES
1 c85:Y c86:A 0.0200
*END

*D_NET w87 1.0000
*CONN
*I c86:Y O
*I c87:A I
*CAP
1 c87:A 1.0000
*RES
1 c86:Y c87:A 0.0200
*END

*D_NET w88 1.0000
*CONN
*I c87:Y O
*I c88:A I
*CAP
1 c88:A 1.0000
*RES
1 c87:Y c88:A 0.0200
*END

*D_NET w89 1.0000
*CONN
*I c88:Y O
*I c89:A I
*CAP
1 c89:A 1.0000
*RES
1 c88:Y c89:A 0.0200
*END

*D_NET w9 1.0000
*CONN
*I c8:Y O
*I c9:A I
*CAP
1 c9:A 1.0000
*RES
1 c8:Y c9:A 0.0200
*END

*D_NET w90 1.0000
*CONN
*I c89:Y O
*I c90:A I
*CAP
1 c90:A 1.0000
*RES
1 c89:Y c90:A 0.0200
*END

*D_NET w91 1.0000
*CONN
*I c90:Y O
*I c91:A I
*CAP
1 c91:A 1.0000
*RES
1 c90:Y c91:A 0.0200
*END

*D_NET w92 1.0000
*CONN
*I c91:Y O
*I c92:A I
*CAP
1 c92:A 1.0000
*RES
1 c91:Y c92:A 0.0200
*END

*D_NET w93 1.0000
*CONN
*I c92:Y O
*I c93:A I
*CAP
1 c93:A 1.0000
*RES
1 c92:Y c93:A 0.0200
*END

*D_NET w94 1.0000
*CONN
*I c93:Y O
*I c94:A I
*CAP
1 c94:A 1.0000
*RES
1 c93:Y c94:A 0.0200
*END

*D_NET w95 1.0000
*CONN
*I c94:Y O
*I c95:A I
*CAP
1 c95:A 1.0000
*RES
1 c94:Y c95:A 0.0200
*END

*D_NET w96 1.0000
*CONN
*I c95:Y O
*I c96:A I
*CAP
1 c96:A 1.0000
*RES
1 c95:Y c96:A 0.0200
*END

*D_NET w97 1.0000
*CONN
*I c96:Y O
*I c97:A I
*CAP
1 c97:A 1.0000
*RES
1 c96:Y c97:A 0.0200
*END

*D_NET w98 1.0000
*CONN
*I c97:Y O
*I c98:A I
*CAP
1 c98:A 1.0000
*RES
1 c97:Y c98:A 0.0200
*END

*D_NET w99 1.0000
*CONN
*I c98:Y O
*I c99:A I
*CAP
1 c99:A 1.0000
*RES
1 c98:Y c99:A 0.0200
*END

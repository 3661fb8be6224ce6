# A clock gate whose test enable is tied low, as synthesis leaves an
# inferred gate, beside one on the scan enable through a buffer.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN icf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2570400 1285200 ) ;
COMPONENTS 4 ;
    - u_rls.u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 1200000 600000 ) N ;
    - clockgate\$_1 sg13g2_slgcp_1 + PLACED ( 1210080 600000 ) N ;
    - scan_en_buf_0 sg13g2_buf_4 + PLACED ( 1190400 600000 ) N ;
    - tie_0 sg13g2_tielo + PLACED ( 1220160 600000 ) N ;
END COMPONENTS
PINS 1 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 0 ) ( 150 600 )
        + PLACED ( 900000 300 ) N ;
END PINS
NETS 3 ;
    - scan_en ( PIN scan_en ) ( scan_en_buf_0 A ) + USE SIGNAL ;
    - scan_en_0 ( scan_en_buf_0 X ) ( u_rls.u_gate.u_cell SCE ) + USE SIGNAL ;
    - tie_lo_0 ( tie_0 L_LO ) ( clockgate\$_1 SCE ) + USE SIGNAL ;
END NETS
END DESIGN

# Two output ports on the net of one register, as a scan chain end that
# takes a register port's output would leave them.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN icf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2570400 1285200 ) ;
COMPONENTS 1 ;
    - u_reg_port.reg_rdata_reg\[7\] sg13g2_sdfrbpq_1 + PLACED ( 400320 11340 ) N ;
END COMPONENTS
PINS 2 ;
    - reg_rdata[7] + NET reg_rdata[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 0 ) ( 150 600 )
        + PLACED ( 512160 300 ) N ;
    - scan_out[0] + NET reg_rdata[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 0 ) ( 150 600 )
        + PLACED ( 1932480 300 ) N ;
END PINS
NETS 1 ;
    - reg_rdata[7] ( PIN reg_rdata[7] ) ( PIN scan_out[0] ) ( u_reg_port.reg_rdata_reg\[7\] Q ) + USE SIGNAL ;
END NETS
END DESIGN

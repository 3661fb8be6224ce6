VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN icf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 2 ;
    - u_nand sg13g2_nand2_1 + PLACED ( 4800 3780 ) N ;
    - u_regs.hold$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 9600 3780 ) N ;
END COMPONENTS
END DESIGN

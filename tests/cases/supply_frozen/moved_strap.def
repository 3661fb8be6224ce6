# ===========================================================================
# moved_strap.def  -  the same grid with one Metal5 strap moved
# ===========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN icf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
VIAS 1 ;
    - via5_6_3200_3000_3_3_840_840 + VIARULE via5Array + CUTSIZE 420 420 + LAYERS Metal5 TopVia1 TopMetal1 + CUTSPACING 420 420 + ENCLOSURE 200 160 160 200 + ROWCOL 3 3 ;
END VIAS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 11520 15120 ) ( 188480 15120 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 11520 22680 ) ( * 22680 )
      NEW Metal5 3000 + SHAPE STRIPE ( 11520 50000 ) ( 188480 50000 )
      NEW TopMetal1 3200 + SHAPE STRIPE ( 87120 11340 ) ( 87120 88660 )
      NEW Metal5 0 + SHAPE STRIPE ( 87120 50000 ) via5_6_3200_3000_3_3_840_840 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 11520 11340 ) ( 188480 11340 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 11520 18900 ) ( * 18900 )
      NEW Metal5 3000 + SHAPE STRIPE ( 11520 70480 ) ( 188480 70480 )
      NEW TopMetal1 3200 + SHAPE STRIPE ( 124920 11340 ) ( 124920 88660 )
      NEW Metal5 0 + SHAPE STRIPE ( 124920 70000 ) via5_6_3200_3000_3_3_840_840 ;
END SPECIALNETS
END DESIGN

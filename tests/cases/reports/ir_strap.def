# ===========================================================================
# ir_strap.def  One strap and one rail, each with one load
# ===========================================================================

VERSION 5.8 ;
DESIGN strap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
VIAS 1 ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 2 ;
    - u_block ir_block + FIXED ( 20000 0 ) N ;
    - u_cell INVx1_ASAP7_75t_L + PLACED ( 19919 20000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 10000 ) ( 40000 10000 )
      NEW M5 0 + SHAPE STRIPE ( 30000 10000 ) via5_6_120_288_1_2_58_322
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 20000 ) ( 40000 20000 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 20000 ) ( 40000 20000 ) ;
END SPECIALNETS
END DESIGN

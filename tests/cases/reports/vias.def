VERSION 5.8 ;
DESIGN chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
VIAS 2 ;
    - VIA45_1_2_58_58
      + VIARULE VIA45 + CUTSIZE 24 24 + LAYERS M4 V4 M5 + CUTSPACING 58 58 + ENCLOSURE 40 0 0 40
    ;
    - VIA34_PLAIN
      + RECT M3 ( -20 -12 ) ( 20 12 )
      + RECT V3 ( -12 -12 ) ( 12 12 )
      + RECT M4 ( -20 -12 ) ( 20 12 )
    ;
END VIAS
END DESIGN

# ===========================================================================
# eco.def  ECO layout: three cells added, two moved, one resized, one removed
# ===========================================================================

VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 4320 ) ;
COMPONENTS 13 ;
- u0 ram_block + FIXED ( 1080 1080 ) N ;
- u1 INVx1_ASAP7_75t_L + PLACED ( 2376 1080 ) N ;
- u2 INVx2_ASAP7_75t_L + PLACED ( 2538 1080 ) N ;
- u3 INVx1_ASAP7_75t_L + PLACED ( 2754 1080 ) N ;
- u4 INVx1_ASAP7_75t_L
  + PLACED ( 2862 1080 ) FS ;
- u6 INVx1_ASAP7_75t_L + PLACED ( 2376 1350 ) FS ;
- f0 SDFHx1_ASAP7_75t_L + PLACED ( 2538 1350 ) FS ;
- f1 SDFHx1_ASAP7_75t_L + PLACED ( 2376 1620 ) N ;
- eco_0 INVx1_ASAP7_75t_L + PLACED ( 3024 1080 ) N ;
- eco_1 INVx1_ASAP7_75t_L + PLACED ( 3186 1080 ) N ;
- eco_2 SDFHx1_ASAP7_75t_L + PLACED ( 2376 1890 ) N ;
- fill_9 FILLER_ASAP7_75t_L + PLACED ( 3348 1080 ) N ;
- tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 2430 ) N ;
END COMPONENTS
END DESIGN

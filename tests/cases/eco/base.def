# ===========================================================================
# base.def  Base layout for the ECO count tests
# ===========================================================================

VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 4320 ) ;
COMPONENTS 12 ;
- u0 ram_block + FIXED ( 1080 1080 ) N ;
- u1 INVx1_ASAP7_75t_L + PLACED ( 2376 1080 ) N ;
- u2 INVx1_ASAP7_75t_L + PLACED ( 2538 1080 ) N ;
- u3 INVx1_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
- u4 INVx1_ASAP7_75t_L + PLACED ( 2862 1080 ) N ;
- u5 INVx1_ASAP7_75t_L + PLACED ( 3024 1080 ) N ;
- u6 INVx1_ASAP7_75t_L + PLACED ( 2376 1350 ) FS ;
- f0 SDFHx1_ASAP7_75t_L + PLACED ( 2538 1350 ) FS ;
- f1 SDFHx1_ASAP7_75t_L + PLACED ( 2376 1620 ) N ;
- fill_0 FILLER_ASAP7_75t_L + PLACED ( 3186 1080 ) N ;
- fill_1 FILLER_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
- tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 2430 ) N ;
END COMPONENTS
END DESIGN

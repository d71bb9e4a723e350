# ===========================================================================
# slvt_heavy.def  Layout with too many SLVT cells
# ===========================================================================

VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 4320 ) ;
ROW ROW_0 coresite 1080 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 coresite 1080 1350 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 coresite 1080 1620 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 coresite 1080 1890 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_4 coresite 1080 2160 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_5 coresite 1080 2430 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_6 coresite 1080 2700 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_7 coresite 1080 2970 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
- u0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- u1 INVx1_ASAP7_75t_SL + PLACED ( 1242 1080 ) N ;
- u2 INVx1_ASAP7_75t_SL + PLACED ( 1404 1080 ) N ;
- u3 INVx1_ASAP7_75t_L + PLACED ( 1566 1080 ) N ;
- u4 INVx1_ASAP7_75t_L + PLACED ( 1728 1080 ) N ;
- u5 INVx1_ASAP7_75t_L + PLACED ( 1890 1080 ) N ;
- u6 INVx1_ASAP7_75t_L + PLACED ( 2052 1080 ) N ;
- u7 INVx1_ASAP7_75t_L + PLACED ( 2214 1080 ) N ;
- u8 TAPCELL_ASAP7_75t_L + PLACED ( 2376 1080 ) N ;
- u9 TAPCELL_ASAP7_75t_L + PLACED ( 2538 1080 ) N ;
- u10 TAPCELL_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
- u11 TAPCELL_ASAP7_75t_L + PLACED ( 2862 1080 ) N ;
END COMPONENTS
END DESIGN

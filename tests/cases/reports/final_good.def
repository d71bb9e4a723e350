# ===========================================================================
# final_good.def  Final layout on the floorplan's core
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
COMPONENTS 35 ;
- u0 ram_block + PLACED ( 1080 1080 ) N ;
- u1 INVx1_ASAP7_75t_L + PLACED ( 1242 1080 ) N ;
- u2 INVx1_ASAP7_75t_L + PLACED ( 1404 1080 ) N ;
- u3 INVx1_ASAP7_75t_L + PLACED ( 1566 1080 ) N ;
- u4 INVx1_ASAP7_75t_L + PLACED ( 1728 1080 ) N ;
- u5 INVx1_ASAP7_75t_L + PLACED ( 1890 1080 ) N ;
- u6 INVx1_ASAP7_75t_L + PLACED ( 2052 1080 ) N ;
- u7 INVx1_ASAP7_75t_L + PLACED ( 2214 1080 ) N ;
- u8 INVx1_ASAP7_75t_L + PLACED ( 2376 1080 ) N ;
- u9 INVx1_ASAP7_75t_L + PLACED ( 2538 1080 ) N ;
- u10 INVx1_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
- u11 INVx1_ASAP7_75t_L + PLACED ( 2862 1080 ) N ;
- u12 INVx1_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
- u13 INVx1_ASAP7_75t_L + PLACED ( 1242 1350 ) N ;
- u14 INVx1_ASAP7_75t_L + PLACED ( 1404 1350 ) N ;
- u15 INVx1_ASAP7_75t_L + PLACED ( 1566 1350 ) N ;
- u16 INVx1_ASAP7_75t_L + PLACED ( 1728 1350 ) N ;
- u17 INVx1_ASAP7_75t_L + PLACED ( 1890 1350 ) N ;
- u18 INVx1_ASAP7_75t_L + PLACED ( 2052 1350 ) N ;
- u19 INVx1_ASAP7_75t_L + PLACED ( 2214 1350 ) N ;
- u20 INVx1_ASAP7_75t_L + PLACED ( 2376 1350 ) N ;
- u21 INVx1_ASAP7_75t_L + PLACED ( 2538 1350 ) N ;
- u22 INVx1_ASAP7_75t_L + PLACED ( 2700 1350 ) N ;
- u23 INVx1_ASAP7_75t_L + PLACED ( 2862 1350 ) N ;
- u24 INVx1_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
- u25 INVx1_ASAP7_75t_L + PLACED ( 1242 1620 ) N ;
- u26 INVx1_ASAP7_75t_L + PLACED ( 1404 1620 ) N ;
- u27 INVx1_ASAP7_75t_L + PLACED ( 1566 1620 ) N ;
- u28 INVx1_ASAP7_75t_L + PLACED ( 1728 1620 ) N ;
- u29 INVx1_ASAP7_75t_L + PLACED ( 1890 1620 ) N ;
- u30 INVx1_ASAP7_75t_L + PLACED ( 2052 1620 ) N ;
- u31 INVx1_ASAP7_75t_L + PLACED ( 2214 1620 ) N ;
- u32 INVx1_ASAP7_75t_L + PLACED ( 2376 1620 ) N ;
- u33 INVx1_ASAP7_75t_L + PLACED ( 2538 1620 ) N ;
- u34 INVx1_ASAP7_75t_L + PLACED ( 2700 1620 ) N ;
END COMPONENTS
END DESIGN

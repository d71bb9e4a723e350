# ===========================================================================
# cells.lef  Cells and a macro for the ECO check tests
# ===========================================================================

VERSION 5.8 ;
SITE coresite
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END coresite
MACRO INVx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.162 BY 0.270 ;
  SITE coresite ;
END INVx1_ASAP7_75t_L
MACRO INVx2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.216 BY 0.270 ;
  SITE coresite ;
END INVx2_ASAP7_75t_L
MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.080 BY 0.270 ;
  SITE coresite ;
END SDFHx1_ASAP7_75t_L
MACRO FILLER_ASAP7_75t_L
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.270 ;
  SITE coresite ;
END FILLER_ASAP7_75t_L
MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.270 ;
END TAPCELL_ASAP7_75t_L
MACRO ram_block
  CLASS BLOCK ;
  SIZE 1.080 BY 1.080 ;
END ram_block
END LIBRARY

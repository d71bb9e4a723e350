# ===========================================================================
# ir_block.lef  Block with one supply pin strap on M5
# ===========================================================================

VERSION 5.8 ;

MACRO ir_block
  CLASS BLOCK ;
  SIZE 20 BY 30 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  9.94 0 10.06 30 ;
    END
  END VDD
END ir_block

END LIBRARY

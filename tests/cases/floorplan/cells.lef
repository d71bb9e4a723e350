# ===========================================================================
# cells.lef  Cell outlines for the floorplan check cases
# ===========================================================================

VERSION 5.8 ;

SITE core
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
END core

MACRO fakeram_256x128
  CLASS BLOCK ;
  SIZE 16.720 BY 84.000 ;
END fakeram_256x128

MACRO fakeram_256x64
  CLASS BLOCK ;
  SIZE 16.720 BY 42.000 ;
END fakeram_256x64

MACRO TESTCELL
  CLASS CORE ;
  SIZE 20.000 BY 20.000 ;
END TESTCELL

END LIBRARY

# =============================================================================
# partitions.lef  Partition outlines for the top's bad case
# =============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO quadrant
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 87.588 BY 75.33 ;
END quadrant

MACRO l1_cache
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 298.296 BY 98.28 ;
END l1_cache

END LIBRARY

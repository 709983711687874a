VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO altay_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 147.744 BY 38.88 ;
END altay_tile

END LIBRARY

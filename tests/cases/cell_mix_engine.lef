VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO czc_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 14 ;
END czc_engine

END LIBRARY

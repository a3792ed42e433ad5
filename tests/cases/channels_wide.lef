VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mcc_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 90.72 BY 69.12 ;
END mcc_slice

END LIBRARY

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO misti_fec_spare
  CLASS BLOCK ;
  SIZE 10.8 BY 10.8 ;
END misti_fec_spare

END LIBRARY

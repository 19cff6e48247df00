VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lookup_bank
  FOREIGN lookup_bank 0 0 ;
  CLASS BLOCK ;
  SIZE 69.12 BY 169.29 ;
END lookup_bank

END LIBRARY

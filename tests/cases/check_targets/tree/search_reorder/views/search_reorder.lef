VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO search_reorder
  FOREIGN search_reorder 0 0 ;
  CLASS BLOCK ;
  SIZE 53.784 BY 169.29 ;
END search_reorder

END LIBRARY

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN route_lookup ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 392772 193386 ) ;
COMPONENTS 5 ;
    - u_bank0 lookup_bank + FIXED ( 8208 12096 ) N ;
    - u_bank1 lookup_bank + FIXED ( 87264 12096 ) N ;
    - u_search search_reorder + FIXED ( 166320 12096 ) N ;
    - u_bank2 lookup_bank + FIXED ( 234468 12096 ) N ;
    - u_bank3 lookup_bank + FIXED ( 313524 12096 ) N ;
END COMPONENTS
END DESIGN

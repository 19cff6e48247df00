VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN search_reorder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 72954 174420 ) ;
COMPONENTS 4 ;
    - stream[0].u_reorder_buffer.u_memory.u_macro fakeregfile_64x64 + FIXED ( 216 146400 ) FN ;
    - stream[1].u_reorder_buffer.u_memory.u_macro fakeregfile_64x64 + FIXED ( 64378 146400 ) N ;
    - u_registers.cfg_done SDFHx1_ASAP7_75t_L + PLACED ( 30000 2700 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 216 0 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 36477 42 ) N ;
    - key0_valid + NET key0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 40000 ) N ;
    - bank3_result0_valid + NET bank3_result0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 72919 120000 ) N ;
    - bank2_result0_valid + NET bank2_result0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 72912 147660 ) N ;
END PINS
NETS 2 ;
    - clk_core ( PIN clk_core ) ( u_registers.cfg_done CLK ) ;
    - scan_q ( u_registers.cfg_done QN ) ;
END NETS

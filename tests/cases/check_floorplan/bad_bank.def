VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lookup_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 67068 176850 ) ;
COMPONENTS 5 ;
    - u_level0.u_sram.u_macro fakeram_256x64 + FIRM ( 216 9720 ) FN ;
    - u_level1.u_sram.u_macro fakeram_256x64 + FIRM ( 50132 32616 ) FN ;
    - u_queue0.count_q[0] DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 2700 ) N ;
    - u_queue0.count_q[1] SDFHx1_ASAP7_75t_L + PLACED ( 31000 2700 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 216 0 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 33540 42 ) N ;
    - dispatch0_valid + NET dispatch0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 176808 ) N ;
    - result0_valid + NET result0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 50000 176838 ) N ;
    - node_done + NET node_done + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40000 176808 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT + COMPONENT u_level0.u_sram.u_macro
      RECT ( 16936 9720 ) ( 18436 51720 ) ;
END BLOCKAGES
NETS 3 ;
    - clk_core ( PIN clk_core ) ( u_queue0.count_q[0] CLK ) ( u_queue0.count_q[1] CLK ) ;
    - q0 ( u_queue0.count_q[0] QN ) ( u_queue0.count_q[1] SI ) ;
    - q1 ( u_queue0.count_q[1] QN ) ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lookup_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 7 ;
- clkbuf_0_clk_core BUFx4_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- u_queue0.u_gate.u_cell ICGx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
- u_enable_tie TIEHIx1_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
- spare_c00_tie TIELOx1_ASAP7_75t_L + PLACED ( 8640 2160 ) N ;
- spare_c00_sdfhx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 9720 2160 ) N ;
- spare_c01_tie TIELOx1_ASAP7_75t_L + PLACED ( 14040 2160 ) N ;
- spare_c01_sdfhx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 15120 2160 ) N ;
END COMPONENTS
PINS 2 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 8 ;
- clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) ( u_queue0.u_gate.u_cell CLK ) + USE CLOCK ;
- clknet_0_clk_core ( clkbuf_0_clk_core Y ) ( spare_c01_sdfhx1_0 CLK ) + USE CLOCK ;
- u_queue0.gated_clk ( u_queue0.u_gate.u_cell GCLK ) ( spare_c00_sdfhx1_0 CLK ) + USE CLOCK ;
- u_queue0.enable ( u_enable_tie H ) ( u_queue0.u_gate.u_cell ENA ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) ( u_queue0.u_gate.u_cell SE ) ( spare_c00_sdfhx1_0 SE ) ( spare_c01_sdfhx1_0 SE ) + USE SIGNAL ;
- spare_c00_tie_lo ( spare_c00_tie L ) ( spare_c00_sdfhx1_0 D ) + USE SIGNAL ;
- spare_c00_sdfhx1_0_q ( spare_c00_sdfhx1_0 QN ) ( spare_c00_sdfhx1_0 SI ) + USE SIGNAL ;
- spare_c01_tie_lo ( spare_c01_tie L ) ( spare_c01_sdfhx1_0 D ) + USE SIGNAL ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hrc_match ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 133056 112320 ) ;
ROW bottom asap7sc7p5t 0 0 N DO 2464 BY 1 STEP 54 0 ;
ROW top asap7sc7p5t 0 112050 FS DO 2464 BY 1 STEP 54 0 ;
TRACKS Y 24 DO 2340 STEP 48 LAYER M4 ;
TRACKS Y 32 DO 1755 STEP 64 LAYER M6 ;
COMPONENTS 5 ;
    - g_template[0].u_ram fakeram_256x128 + FIXED ( 0 12 ) N ;
    - g_template[1].u_ram fakeram_256x128 + FIXED ( 21762 12 ) FS ;
    - g_template[2].u_ram fakeram_256x128 + FIXED ( 60000 20000 ) N ;
    - g_template[3].u_ram fakeram_256x128 + FIXED ( 116336 12 ) N ;
    - stray DFFHQNx1_ASAP7_75t_L + PLACED ( 17000 40000 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 66528 112272 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 133008 50000 ) W ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 133008 100032 ) W ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( stray CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
    - stray_q ( stray QN ) ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lp_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 118368 126090 ) ;
ROW ROW_0 asap7sc7p5t 864 810 N DO 2160 BY 1 STEP 54 0 ;
ROW ROW_464 asap7sc7p5t 864 124470 N DO 2160 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_retry_data fakeram_256x128 + PLACED ( 864 13200 ) FS ;
    - u_retry_side fakeram7_256x32 + PLACED ( 109144 83280 ) N ;
    - capture_flop SDFHx1_ASAP7_75t_R + PLACED ( 40014 40230 ) N ;
    - sync_flop SDFHx1_ASAP7_75t_R + PLACED ( 42012 40230 ) N ;
    - near_macro BUFx2_ASAP7_75t_R + PLACED ( 18198 40230 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -70 ) ( 12 70 ) + PLACED ( 59172 126020 ) S ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -70 ) ( 12 70 ) + PLACED ( 23388 70 ) N ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -70 ) ( 12 70 ) + PLACED ( 30012 126020 ) S ;
    - tx_data[0] + NET tx_data[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -70 ) ( 12 70 ) + PLACED ( 20012 70 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -70 -12 ) ( 70 12 ) + PLACED ( 70 30012 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -70 -12 ) ( 70 12 ) + PLACED ( 118298 6012 ) W ;
END PINS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( capture_flop CLK ) + USE SIGNAL ;
    - rx_clk ( PIN rx_clk ) ( sync_flop CLK ) + USE SIGNAL ;
    - rx_data[0] ( PIN rx_data[0] ) ( capture_flop D ) ( near_macro A ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( capture_flop SI ) + USE SIGNAL ;
    - captured ( capture_flop QN ) ( sync_flop SI ) ( sync_flop D ) + USE SIGNAL ;
    - scan_out[0] ( sync_flop QN ) ( PIN scan_out[0] ) ( near_macro Y ) ( PIN tx_data[0] ) + USE SIGNAL ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2052 2160 FS DO 1777 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2052 97740 N DO 1777 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - bank_a fakeram_256x64 + FIXED ( 2052 55740 ) FN ;
    - bank_b fakeram_256x64 + FIXED ( 22000 55740 ) MX + HALO 1000 1000 1000 1000 ;
    - chain_a SDFHx1_ASAP7_75t_R + PLACED ( 20000 60000 ) N ;
    - chain_b SDFHx1_ASAP7_75t_R + PLACED ( 20500 61000 ) N ;
    - orphan SDFHx1_ASAP7_75t_R + PLACED ( 50000 20000 ) N ;
END COMPONENTS
PINS 5 ;
    - ig0_tvalid + NET ig0_tvalid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 80000 0 ) N ;
    - eg0_tvalid + NET eg0_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 99990 50000 ) W ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 40000 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 30000 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 50000 ) E ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_a SI ) + USE SIGNAL ;
    - chain_mid ( chain_a QN ) ( chain_b SI ) + USE SIGNAL ;
    - chain_end ( chain_b QN ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN

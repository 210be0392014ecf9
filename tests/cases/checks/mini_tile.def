VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rdc_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 140 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 1350 0 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 4050 0 ) N ;
END COMPONENTS
PINS 11 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -10 0 ) ( 10 100 ) + PLACED ( 1000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -10 0 ) ( 10 100 ) + PLACED ( 2000 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -10 0 ) ( 10 100 ) + PLACED ( 3000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -10 0 ) ( 10 100 ) + PLACED ( 4000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -10 0 ) ( 10 100 ) + PLACED ( 5000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -10 0 ) ( 10 100 ) + PLACED ( 6000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -10 0 ) ( 10 100 ) + PLACED ( 7000 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -10 0 ) ( 10 100 ) + PLACED ( 8000 0 ) N ;
    - xch_eq_out[0] + NET xch_eq_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -10 ) ( 100 10 ) + PLACED ( 10000 2000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER M6 ( -5000 -144 ) ( 5000 144 ) + FIXED ( 5000 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND + PORT + LAYER M6 ( -5000 -144 ) ( 5000 144 ) + FIXED ( 5000 8000 ) N ;
END PINS
NETS 9 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_1 SI ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( flop_2 SI ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( flop_3 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_0 QN ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( flop_1 QN ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( flop_2 QN ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( flop_3 QN ) + USE SIGNAL ;
    - xch_eq_out[0] ( PIN xch_eq_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN

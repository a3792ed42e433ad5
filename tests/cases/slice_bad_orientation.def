VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 105408 86400 ) ;
ROW ROW_200 asap7sc7p5t 0 54000 N DO 1952 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_buffer_0 fakeram7_64x256 + FIXED ( 0 0 ) N ;
    - u_buffer_1 fakeram7_64x256 + FIXED ( 72158 0 ) N ;
    - chain0_q SDFHx1_ASAP7_75t_R + PLACED ( 40014 54000 ) N ;
    - chain1_q SDFHx1_ASAP7_75t_R + PLACED ( 60048 54000 ) N ;
END COMPONENTS
PINS 10 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -52704 -144 ) ( 52704 144 )
        + FIXED ( 52704 60000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -52704 -144 ) ( 52704 144 )
        + FIXED ( 52704 65400 ) N ;
    - core_req_valid + NET core_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 52716 86358 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 52428 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 52572 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 52716 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 52860 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 53004 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 52284 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 53148 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 8 ;
    - clk ( PIN clk ) ( chain0_q CLK ) ( chain1_q CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain0_q SE ) ( chain1_q SE ) + USE SIGNAL ;
    - core_req_valid ( PIN core_req_valid ) ( chain0_q D ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( chain1_q D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_q SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_q SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_q QN ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain1_q QN ) + USE SIGNAL ;
END NETS
END DESIGN

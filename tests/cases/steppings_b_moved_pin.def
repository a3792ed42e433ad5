# Small stepping comparison case, written by hand for tests; not a layout
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 17000 10000 ) ;
COMPONENTS 2 ;
    - u_slice_0 mcc_slice + FIXED ( 2000 3000 ) N ;
    - buf0 small_cell + PLACED ( 9000 5130 ) N ;
END COMPONENTS
PINS 5 ;
    - n_pin + NET n_pin + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5048 9958 ) N ;
    - s_pin + NET s_pin + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5000 42 ) N ;
    - w_pin + NET w_pin + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5004 ) N ;
    - e_pin[0] + NET e_pin[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 16958 5008 ) N ;
    - e_pin[1] + NET e_pin[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 16958 5200 ) N ;
END PINS
NETS 2 ;
    - e_pin[0] ( PIN e_pin[0] ) ( buf0 A ) + USE SIGNAL
      + ROUTED M6 ( 16958 5008 ) ( 9100 * )
      NEW M2 ( 9100 5008 ) VIA23 ;
    - n_pin ( PIN n_pin ) ( buf0 Y ) + USE SIGNAL
      + ROUTED M5 ( 5048 9958 ) ( * 5200 ) ;
END NETS
END DESIGN

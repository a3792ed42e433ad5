VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 80000 ) ;
COMPONENTS 5 ;
    - u_slice_0 mcc_slice + FIXED ( 36288 5400 ) FS ;
    - u_slice_1 mcc_slice + FIXED ( 141264 5400 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 127440 40500 ) N ;
    - filler_0 FILLERxp5_ASAP7_75t_R + PLACED ( 130000 40500 ) N ;
    - spine_buffer BUFx4_ASAP7_75t_R + PLACED ( 133056 21600 ) N ;
END COMPONENTS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 7 ;
    - fast_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - fast_1 BUFx4_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - plain_0 NAND2xp5_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - plain_1 INVx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - plain_2 SDFHx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - filler_0 FILLERxp5_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
END COMPONENTS
END DESIGN

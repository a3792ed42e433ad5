VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 270 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - chain0_q SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - chain1_q SDFHx1_ASAP7_75t_R + PLACED ( 1728 0 ) N ;
    - chain2_q SDFHx1_ASAP7_75t_R + PLACED ( 3456 0 ) N ;
END COMPONENTS
END DESIGN

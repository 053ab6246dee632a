VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nrx_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 5 ;
    - u_descriptor fakeram_256x64 + FIXED ( 0 0 ) FN ;
    - u_lane_register SDFHx1_ASAP7_75t_R + PLACED ( 50000 50040 ) N ;
    - u_lane_buffer BUFx2_ASAP7_75t_R + PLACED ( 60000 50040 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 20000 50040 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 70000 50040 ) N ;
END COMPONENTS
END DESIGN

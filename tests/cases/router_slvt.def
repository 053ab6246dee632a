VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nrx_router ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 6 ;
    - u_grant SDFHx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_select NAND2xp5_ASAP7_75t_SL + PLACED ( 5000 1080 ) N ;
    - u_drive BUFx4_ASAP7_75t_SL + PLACED ( 7000 1080 ) N ;
    - u_merge AO22x1_ASAP7_75t_L + PLACED ( 9000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 12000 1080 ) N ;
END COMPONENTS
END DESIGN

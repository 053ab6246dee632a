VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nrx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 128000 68000 ) ;
COMPONENTS 6 ;
    - u_bank0 nrx_bank + FIXED ( 0 38000 ) N ;
    - u_bank1 nrx_bank + FIXED ( 88000 38000 ) FN ;
    - u_bank2 nrx_bank + FIXED ( 0 0 ) FS ;
    - u_bank3 nrx_bank + FIXED ( 88000 0 ) S ;
    - u_router nrx_router + FIXED ( 48000 0 ) N ;
    - u_link_register SDFHx1_ASAP7_75t_R + PLACED ( 100000 33000 ) N ;
END COMPONENTS
END DESIGN

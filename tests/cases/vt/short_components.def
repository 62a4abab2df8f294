VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN short_components ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 3 ;
    - u_nand NAND2xp5_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
END COMPONENTS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_after_netlist ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 5 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - hold_buffer\[3\] HB1xp67_ASAP7_75t_L + SOURCE TIMING + PLACED ( 3240 1080 ) N ;
    - repair_buffer_12 BUFx2_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 4320 1080 ) N ;
    - u_majority MAJx2_ASAP7_75t_SL
      + PLACED ( 5400 1080 ) N ;
END COMPONENTS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - u_nand NAND2xp5_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_stage_0/u_invert INVx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_stage_0/u_flop ICGx1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - u_sram fakeram7_256x32 + FIXED ( 0 3000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
END COMPONENTS
END DESIGN

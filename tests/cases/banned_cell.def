VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN banned_cells ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_maj MAJIxp5_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_gate ICGx1_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
END COMPONENTS
END DESIGN

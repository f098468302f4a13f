VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_light ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 16 ;
    - u_nand NAND2x1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_nor NOR2x1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_buf0 BUFx4_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_inv0 INVx2_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_inv1 INVx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - u_buf1 BUFx2_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
    - u_xor XOR2x1_ASAP7_75t_L + PLACED ( 8000 1080 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 9000 1080 ) N ;
    - u_icg ICGx1_ASAP7_75t_L + PLACED ( 10000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 12000 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_SL + PLACED ( 12216 1080 ) N ;
    - FILLER_2 FILLERxp5_ASAP7_75t_SL + PLACED ( 12432 1080 ) N ;
    - DECAP_0 DECAPx1_ASAP7_75t_SL + PLACED ( 13000 1080 ) N ;
    - u_sram fakeram_256x64 + FIXED ( 20000 20000 ) N ;
END COMPONENTS
END DESIGN

VERSION 5.8 ;
DESIGN cckrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 12 ;
    - u_a BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_c NAND2xp5_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u_d SDFHx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - u_e BUFx4_ASAP7_75t_L + PLACED ( 1000 1350 ) FS ;
    - u_f AND2x2_ASAP7_75t_L + PLACED ( 2000 1350 ) FS ;
    - u_g INVx2_ASAP7_75t_L + PLACED ( 3000 1350 ) FS ;
    - u_h BUFx4_ASAP7_75t_SL + PLACED ( 1000 1620 ) N ;
    - u_i NOR2x1_ASAP7_75t_SL + PLACED ( 2000 1620 ) N ;
    - u_j OR2x2_ASAP7_75t_SL + PLACED ( 3000 1620 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 500 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
END COMPONENTS
END DESIGN

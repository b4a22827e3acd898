VERSION 5.8 ;
DESIGN cckrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 8 ;
    - u_a SDFHx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_b SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_c NAND2xp5_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 1000 1350 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 2000 1350 ) FS ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 3000 1350 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 500 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
END COMPONENTS
END DESIGN

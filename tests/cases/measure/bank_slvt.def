VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tlb_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5400 ) ;
COMPONENTS 12 ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - TAP_TAPCELL_ROW_1_2 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
    - u_ctrl.p0_valid$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_ctrl.p1_valid$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - _00001_ NAND2xp5_ASAP7_75t_SL + PLACED ( 9000 0 ) N ;
    - _00002_ NOR2xp33_ASAP7_75t_SL + PLACED ( 10000 0 ) N ;
    - _00003_ INVx1_ASAP7_75t_SL + PLACED ( 11000 0 ) N ;
    - _00004_ AND2x2_ASAP7_75t_SL + PLACED ( 12000 0 ) N ;
    - _00005_ INVx1_ASAP7_75t_R + PLACED ( 14000 0 ) N ;
    - hold1 BUFx4_ASAP7_75t_R + PLACED ( 1000 270 ) FS ;
    - hold2 BUFx4_ASAP7_75t_R + PLACED ( 3000 270 ) FS ;
    - rebuffer3 BUFx2_ASAP7_75t_R + PLACED ( 6000 270 ) FS ;
END COMPONENTS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tlb_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 205632 120960 ) ;
COMPONENTS 6 ;
    - spare_00_NAND2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 50220 38340 ) FS ;
    - spare_00_NOR2x1_0 NOR2x1_ASAP7_75t_R + PLACED ( 56754 38070 ) N ;
    - spare_00_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 57510 36720 ) FS ;
    - spare_00_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 60588 38070 ) N ;
    - _04669_ NAND2x1_ASAP7_75t_R + PLACED ( 61020 36720 ) FS ;
    - hold12 BUFx2_ASAP7_75t_R + PLACED ( 61560 36720 ) FS ;
END COMPONENTS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fleabane_tlb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 874962 297270 ) ;
COMPONENTS 3 ;
    - hold24055 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 440640 262440 ) FS ;
    - hold24056 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 440478 262170 ) N ;
    - hold24057 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 441234

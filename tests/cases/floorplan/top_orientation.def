VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fleabane_tlb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 916434 305190 ) ;
COMPONENTS 8 ;
    - u_bank_0 tlb_bank + FIXED ( 8208 175230 ) N ;
    - u_bank_1 tlb_bank + FIXED ( 8208 5130 ) FS ;
    - u_bank_2 tlb_bank + FIXED ( 236208 175230 ) N ;
    - u_bank_3 tlb_bank + FIXED ( 236208 5130 ) N ;
    - u_bank_4 tlb_bank + FIXED ( 464208 175230 ) N ;
    - u_bank_5 tlb_bank + FIXED ( 464208 5130 ) FS ;
    - u_bank_6 tlb_bank + FIXED ( 692208 175230 ) N ;
    - u_bank_7 tlb_bank + FIXED ( 692208 5130 ) FS ;
END COMPONENTS
END DESIGN

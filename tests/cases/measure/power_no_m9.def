VERSION 5.8 ;
DESIGN fleabane_tlb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 874962 297270 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 9125 ) ( 874962 9125 )
      NEW M8 1600 + SHAPE STRIPE ( 0 15375 ) ( 874962 15375 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 12250 ) ( 874962 12250 )
      NEW M8 1600 + SHAPE STRIPE ( 0 18500 ) ( 874962 18500 ) ;
END SPECIALNETS
END DESIGN

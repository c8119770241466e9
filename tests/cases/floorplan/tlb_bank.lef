VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO tlb_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 216.000 BY 124.920 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 107.988 0.000 108.012 0.600 ;
    END
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 99.924 0.000 99.948 0.600 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 100.932 0.000 100.956 0.600 ;
    END
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 115.044 0.000 115.068 0.600 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 116.052 0.000 116.076 0.600 ;
    END
  END scan_out[1]
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 216.000 124.920 ;
    LAYER M2 ;
      RECT 0.000 0.000 216.000 124.920 ;
  END
END tlb_bank
END LIBRARY

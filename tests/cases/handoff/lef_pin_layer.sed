/^  PIN op_valid$/,/^  END op_valid$/s/LAYER M5 ;/LAYER M4 ;/

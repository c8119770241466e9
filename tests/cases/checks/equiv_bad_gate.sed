0,/\bAND2\(x[246]\)_ASAP7_75t_/s//OR2\1_ASAP7_75t_/

/^  PIN op_valid$/,/^  END op_valid$/d

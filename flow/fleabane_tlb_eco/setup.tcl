source flow/fleabane_tlb/setup.tcl

# FUNCTIONAL ECO
set eco_start $::env(ECO_START)
set eco_cell_padding 1      ;# sites kept free beside each new cell, against pin crowding in the spine

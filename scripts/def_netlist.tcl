# LIBRARIES
foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
}

# LAYOUT
read_def $::env(NETLIST_DEF)

# NETLIST
# Taps and fillers have no logic. They are left out so that the netlist holds only cells with a function.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)

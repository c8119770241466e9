include = ["signoff/fleabane_tlb.limits.toml", "signoff/fleabane_tlb.common.toml", "signoff/fleabane_tlb.power.toml"]
design = "designs/fleabane_tlb_eco.json"
patience = 6

# The ECO's netlist is proved against the patched RTL's synthesis.
[files]
synth = "build/fleabane_tlb_eco/synth.v"
def = "build/fleabane_tlb_eco/final.def"
gds = "build/fleabane_tlb_eco/final.gds"

# The ECO starts from release 1.0's routed top, and adds no flop, pin or tree cell.
[frozen]
start = "build/fleabane_tlb/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO on the routed top of release 1.0"

# The ECO's plan: the patch brings about 550 cells of the new netlist and takes about 150 released
# ones, timing repair adds at most a few hundred, no released cell moves, and the changed nets and
# the neighbours that the router moves for them stay a small share of the 65,000 nets (runs/301).
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 8000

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
reason = "a functional ECO on the routed top of release 1.0; the listed cells are the released gates that the new logic replaces"
# The ECO stage writes these names to build/fleabane_tlb_eco/removed_cells.txt, and they must follow it.
except = [
    "_52004_", "_52183_", "_52185_", "_52187_", "_52189_", "_52191_", "_52193_", "_52195_",
    "_52197_", "_52199_", "_52201_", "_52203_", "_52205_", "_52207_", "_52209_", "_52211_",
    "_52213_", "_58928_", "_58986_", "_59051_", "_59275_", "_59385_", "_59736_", "_59737_",
    "_59738_", "_59739_", "_59740_", "_59741_", "_59742_", "_59743_",
]

# The ECO's targets, set from its plan before its first sign-off run, when the patch was to bring
# about 550 cells and take about 150: repair adds at most a few hundred more, no released cell
# moves, and the changed nets with the neighbours that the router moves for them stay a small share
# of the 65,000 nets. Run 302 gives the figures of the layout.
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

include = ["signoff/fleabane_tlb.limits.toml", "signoff/fleabane_tlb.common.toml", "signoff/fleabane_tlb.power.toml"]
design = "designs/fleabane_tlb_eco.json"
patience = 6

[files]
synth = "build/fleabane_tlb_eco/synth.v"
def = "build/fleabane_tlb_eco/final.def"
gds = "build/fleabane_tlb_eco/final.gds"

# The change is made in the metal of release 2.0's routed top: no cell is added, removed, resized
# or moved, and the spares that it uses were placed with release 2.0. Layers that the change leaves
# alone keep their masks.
[frozen]
start = "build/fleabane_tlb/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["M8", "V8", "M9", "V9", "Pad", "V7"]
reason = "a metal-only change on the routed top of release 2.0: spare cells take the new logic and only the changed nets are routed again"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The nets of the change: the 26 nets that it edits (10 new; the 7 that it reads or cuts, which are
# two register outputs, four nets of the reset tree and one of the scan enable's; and 9 tie nets
# that its spares leave) and the 19 nets moved off spare pins that other wires shut in or crowd,
# each routed once (run 312).
[[goal]]
figure = "nets_rerouted"
max = 45

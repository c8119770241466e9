include = ["signoff/fleabane_tlb.limits.toml", "signoff/fleabane_tlb.common.toml"]
design = "designs/fleabane_tlb.json"
patience = 6

[files]
synth = "build/fleabane_tlb/synth.v"
def = "build/fleabane_tlb/final.def"
gds = "build/fleabane_tlb/final.gds"

include = "signoff/tlb_bank.limits.toml"
design = "designs/tlb_bank.json"
patience = 4

[files]
synth = "build/tlb_bank/synth.v"
def = "build/tlb_bank/final.def"
gds = "build/tlb_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tlb_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlb_bank_shift.sdc"]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.020, 0.300]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

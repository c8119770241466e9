[[mode]]
name = "func"
sdc = ["constraints/fleabane_tlb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fleabane_tlb_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "tlb_bank"
lef = "build/tlb_bank/tlb_bank.lef"
gds = "build/tlb_bank/final.gds"
lib = { slow = "build/tlb_bank/tlb_bank_ss.lib", typical = "build/tlb_bank/tlb_bank_tt.lib", fast = "build/tlb_bank/tlb_bank_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["cmd_data[56]", "cmd_data[57]"]
reason = "bits 57:56 of the command word are reserved and ignored, as the interface's section Commands says"

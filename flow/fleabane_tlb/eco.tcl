source [file dirname [info script]]/setup.tcl
source tools/pnr_hooks.tcl
source [file dirname [info script]]/../common/latency.tcl

read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc constraints/fleabane_tlb_func.sdc
# Sign-off gives an input's path no credit for the clock path that it shares with the reference
# register, which the layout's timing does, so hold at the inputs is repaired against an input
# that comes eco_input_hold_margin early.
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$eco_input_hold_margin}] [all_inputs -no_clocks]
set_routing_layers -signal $routing_layers -clock $clock_route_layers

# TIMING ECO
# The paths that routing left failing are repaired on extracted wires, and the changed nets are
# routed again. Shift mode is not repaired here, since its hold was repaired with the scan enable
# free before routing and its setup is timed at 10 ns. SLVT is free here, as in the last setup
# repair after the tree, since the ECO works only on the paths that still fail.
set_repair_area_price $repair_area_price
unset_dont_use $slvt_cells
set_dont_use $barred_cells
remove_fillers
repair_routed_paths $rc_rules $eco_setup_margin $eco_hold_margin
set_dont_use $slvt_cells
filler_placement $fill_cells
global_connect
check_placement

write_db $build/6_eco.odb
write_def $build/6_eco.def

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $rc_rules
foreach scene $corners {
    puts [format "eco slack %s: setup %.1f ps, hold %.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    report_clock_sinks clk $scene
}

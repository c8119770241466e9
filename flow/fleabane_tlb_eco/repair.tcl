source [file dirname [info script]]/setup.tcl
source tools/pnr_hooks.tcl
source flow/common/latency.tcl

read_db $build/1_patch.odb
set ::clock_tree_built 1
read_sdc constraints/fleabane_tlb_func.sdc
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$eco_input_hold_margin}] [all_inputs -no_clocks]
set_routing_layers -signal $routing_layers -clock $clock_route_layers

extract_parasitics -for_timing -ext_model_file $rc_rules
foreach scene $corners {
    puts [format "patched slack %s: setup %.1f ps, hold %.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# TIMING REPAIR
# The new logic comes from synthesis unsized and unbuffered, so its paths are repaired on extracted
# wires, as release 1.0's last stage did, with the same margins and SLVT free.
# The released cells are locked, so that they may change size but not place, and the repair's own
# cells are renamed with the prefix eco_ like the patch's.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set_repair_area_price $repair_area_price
unset_dont_use $slvt_cells
set_dont_use $barred_cells
repair_routed_paths $rc_rules $eco_setup_margin $eco_hold_margin
set_dont_use $slvt_cells
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        $inst rename eco_[$inst getName]
    }
}
filler_placement $fill_cells
global_connect
check_placement

write_db $build/2_repair.odb
write_def $build/2_repair.def

extract_parasitics -for_timing -ext_model_file $rc_rules
foreach scene $corners {
    puts [format "repaired slack %s: setup %.1f ps, hold %.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    report_clock_sinks clk $scene
}

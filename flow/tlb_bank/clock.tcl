source [file dirname [info script]]/setup.tcl
source tools/pnr_hooks.tcl
source [file dirname [info script]]/../common/latency.tcl

read_db $build/3_place.odb
read_sdc constraints/tlb_bank_func.sdc
set_routing_layers -signal $routing_layers -clock $routing_layers
unset_case_analysis [get_ports scan_en]

# CLOCK TREE
# One tree from the clock pin balances the eight SRAM clock pins against the flops. The skew
# bound keeps the builder from spending skew on timing.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
unset_dont_use $clock_buffers
clock_tree_synthesis -max_skew $clock_max_skew -root_buf $clock_root_buffer -buf_list $clock_buffers
set_dont_use $slvt_cells

# BUDGETS AFTER THE TREE
# The port delays now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc constraints/tlb_bank_func.sdc
unset_case_analysis [get_ports scan_en]

# The shift constraints give the inputs no minimum delay, against 20 ps in functional mode, and
# the scan flops keep their functional hold checks while shifting. Hold is repaired against the
# smaller delay, so that both modes meet it.
set_input_delay {*}[at_mean_arrival clk] -min 0 [all_inputs -no_clocks]
estimate_parasitics -placement

# REPAIR
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $slvt_cells
repair_failing_setup $setup_margin
set_dont_use $slvt_cells

# Hold is repaired at SS and FF together, with the SRAM's 50 ps hold time in its view.
repair_timing -hold -hold_margin $hold_margin

# LEGALIZE
detailed_placement
check_placement
estimate_parasitics -placement
foreach scene $corners {
    puts [format "slack %s: setup %.1f ps, hold %.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    report_clock_sinks clk $scene
}

write_db $build/4_cts.odb
write_def $build/4_cts.def

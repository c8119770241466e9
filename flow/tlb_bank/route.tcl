source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/latency.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/tlb_bank_func.sdc
unset_case_analysis [get_ports scan_en]

# The shift constraints give the inputs no minimum delay, against 20 ps in functional mode, and
# the scan flops keep their functional hold checks while shifting. Hold is repaired against the
# smaller delay, so that both modes meet it.
set_input_delay {*}[at_mean_arrival clk] -min 0 [all_inputs -no_clocks]

# GLOBAL ROUTE
set_routing_layers -signal $routing_layers -clock $clock_route_layers
set_global_routing_layer_adjustment $routing_layers $route_adjustment
global_route -congestion_report_file $build/5_global_route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_global_route_congestion.rpt
estimate_parasitics -global_routing
foreach scene $corners {
    puts [format "global route slack %s: setup %.1f ps, hold %.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
write_db $build/5_1_grt.odb

source [file dirname [info script]]/../common/detail_route.tcl

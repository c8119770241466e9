# DETAILED ROUTE
detailed_route -output_drc $build/5_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/5_route_antenna.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement

write_db $build/5_route.odb
write_def $build/5_route.def

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $rc_rules
foreach scene $corners {
    puts [format "routed slack %s: setup %.1f ps, hold %.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    report_clock_sinks clk $scene
}

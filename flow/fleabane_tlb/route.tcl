source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/latency.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/fleabane_tlb_func.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [all_inputs -no_clocks]

# PORT BUFFERS
# Repair after the tree can take a port's input buffer into logic, so every input port that drives
# anything but one buffer gets its buffer back.
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} continue
    if {[llength $loads] == 0} continue
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_full_name [get_nets -of_objects $port]] -buffer_name input_[regsub -all {[][]} $name _]
    puts "port buffers: $name buffered again"
}
detailed_placement

# CLOCK WIRES
# The hand-built trunk and H-tree nets get double width and spacing, as the tree builder gives its
# own upper levels.
create_ndr -name clock_double -width *2 -spacing *2
foreach net [[ord::get_db_block] getNets] {
    if {[$net getName] eq "clk" || [string match clk_* [$net getName]]} {
        assign_ndr -ndr clock_double -net [$net getName]
    }
}

# GLOBAL ROUTE
set_routing_layers -signal $routing_layers -clock $clock_route_layers
set_global_routing_layer_adjustment $routing_layers $route_adjustment
global_route -congestion_report_file $build/5_global_route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Setup is repaired with the scan enable held at 0 and hold with it free, as after the tree.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $route_setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_global_route_congestion.rpt
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
foreach scene $corners {
    puts [format "global route slack %s: setup %.1f ps, hold %.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
write_db $build/5_1_grt.odb

source [file dirname [info script]]/../common/detail_route.tcl

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/../common/spares.tcl
source tools/pnr_hooks.tcl

read_db $build/2_floorplan.odb
read_sdc constraints/tlb_bank_func.sdc
set_routing_layers -signal $routing_layers -clock $routing_layers

# The scan enable is left free here, so that repair also sees the shift paths and buffers the
# enable's net. The two modes are reported apart from their own files.
unset_case_analysis [get_ports scan_en]

# SCAN FLOPS
swap_scan_flops $scan_swap scan_en
global_connect
report_design_area

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
stitch_scan_chains {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]}

# SPARE CELLS
# Added after the chains are stitched, so that the spare flops stay out of them.
insert_spares [ord::get_db_block] [[ord::get_db_block] findNet clk] $build/spares.csv

# PORT BUFFERS
buffer_ports

# REPAIR
estimate_parasitics -placement
repair_design
report_net scan_en

# Buffers that the timing-driven placer adds can sit in SRAM halos, and legalizing them moves
# some 35 um. Timing is repaired only on the legal placement, so those moves are seen.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# SLVT is offered only to the endpoints that RVT and LVT left short of the margin.
unset_dont_use $slvt_cells
repair_failing_setup $setup_margin
set_dont_use $slvt_cells

repair_timing -hold -hold_margin $hold_margin

# DETAILED PLACEMENT
detailed_placement
check_placement
check_scan_chains {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]} scan_en

write_db $build/3_place.odb
write_def $build/3_place.def

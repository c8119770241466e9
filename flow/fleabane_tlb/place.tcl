source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/scan.tcl

read_db $build/2_floorplan.odb
read_sdc constraints/fleabane_tlb_func.sdc
set_routing_layers -signal $routing_layers -clock $routing_layers

# SCAN FLOPS
swap_scan_flops $scan_swap scan_en
global_connect
report_design_area

# FETCH INGRESS
# The write selects and phases of the fetch ingress are held at the west end of the spine beside the
# fetch pins, so that the valid input reaches them within its budget. Its entries stay free, since
# held there too their 177 outputs would cross the spine to the head select at the centre.
set block [ord::get_db_block]
set units [$block getDefUnits]
set core [$block getCoreArea]
set spine_box {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tlb_bank" && [$inst getOrient] eq "R0"} {
        set spine_top [[$inst getBBox] yMin]
    }
    if {[[$inst getMaster] getName] eq "tlb_bank" && [$inst getOrient] eq "MX"} {
        set spine_bottom [[$inst getBBox] yMax]
    }
}
set region [odb::dbRegion_create $block fetch_push]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] $spine_bottom [expr {[$core xMin] + int($fetch_push_width * $units)}] $spine_top
set group [odb::dbGroup_create $region fetch_push]
set held 0
foreach inst [$block getInsts] {
    if {[regexp {^u_ingress_if\.(write_phase|write_select)} [$inst getName]]} {
        $group addInst $inst
        incr held
    }
}
puts "fetch ingress: $held cells held at the west end"

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
# The top's four chains are cut by x along the spine. Chains 4 to 19 pass through the partitions
# and are joined in the netlist.
stitch_scan_chains $scan_chains $scan_outputs

# PORT BUFFERS
buffer_ports

# REPAIR
# The scan enable is freed while the design rules are repaired, so that its net gets a buffer tree.
# Setup is then repaired with it held at 0 again, since at 900 ps its paths are false in both modes
# and would take the repair's effort away from the functional paths.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
report_net scan_en
set_case_analysis 0 [get_ports scan_en]

# Buffers on the long nets that cross a partition land on the partition and are legalized up to
# 100 um away, so the cells are legalized before each setup repair and the repair sees real places.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# SLVT is offered only to the endpoints that RVT and LVT left failing. Freeing the SLVT cells also
# frees their fractional drives, so those are barred again at once.
detailed_placement
estimate_parasitics -placement
unset_dont_use $slvt_cells
set_dont_use $barred_cells
repair_timing -setup -setup_margin $setup_margin
set_dont_use $slvt_cells

# DETAILED PLACEMENT
detailed_placement
check_placement
estimate_parasitics -placement
report_wns
report_tns
check_scan_chains $scan_chains $scan_outputs scan_en

write_db $build/3_place.odb
write_def $build/3_place.def

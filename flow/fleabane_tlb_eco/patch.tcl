source [file dirname [info script]]/setup.tcl
source tools/pnr_hooks.tcl
source flow/common/scan.tcl

read_db $eco_start/final.odb
set ::clock_tree_built 1
read_sdc constraints/fleabane_tlb_func.sdc
set_routing_layers -signal $routing_layers -clock $clock_route_layers
set_global_routing_layer_adjustment $routing_layers $route_adjustment
set block [ord::get_db_block]

# RELEASED AND NEW CELLS
# The new netlist's gate names and the repair's buffer names can repeat names of released cells that
# the patch removes, so a released cell is known by its name, kind and place. New cells are renamed
# with the prefix eco_, and released ones are locked while the new ones are legalized.
proc lock_released_cells {released} {
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match eco_* $name]} continue
        set kept 0
        if {[dict exists $released $name]} {
            lassign [dict get $released $name] master location status
            set kept [expr {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]}]
        }
        if {!$kept} {
            $inst rename eco_$name
            lappend added $inst
        } elseif {![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
        }
    }
    return $added
}

proc release_cells {released} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $released $name]} {
            $inst setPlacementStatus [lindex [dict get $released $name] 2]
        }
    }
}

# NETLIST
remove_fillers
set released [dict create]
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental
puts "eco: [carry_netlist $build/synth_scan.v] nets with other pins"
check_scan_chains $scan_chains $scan_outputs scan_en

# PLACEMENT OF NEW CELLS
set added [lock_released_cells $released]
set_placement_padding -instances [get_cells [lmap inst $added {$inst getName}]] -left $eco_cell_padding -right $eco_cell_padding
detailed_placement
release_cells $released
check_placement
puts "eco: [llength $added] cells placed, [expr {[dict size $released] + [llength $added] - [llength [$block getInsts]]}] removed"

# The released cells that the patch removed are listed for the sign-off's frozen table.
set removed [open $build/removed_cells.txt w]
foreach name [lsort [dict keys $released]] {
    if {[$block findInst $name] eq "NULL"} {
        puts $removed $name
    }
}
close $removed

# ROUTING
# The patch took the wires off the nets whose pins changed, and only those are routed again.
global_route -end_incremental -congestion_report_file $build/1_patch_congestion.rpt
detailed_route -output_drc $build/1_patch_drc.rpt -droute_end_iter 64 -verbose 1

write_db $build/1_patch.odb

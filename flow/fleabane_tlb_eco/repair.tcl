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
# wires, as release 1.0's last stage did, with the same margins and SLVT free. The repair's own cells
# are renamed with the prefix eco_ like the patch's.
set block [ord::get_db_block]
set released [dict create]
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set_repair_area_price $repair_area_price
unset_dont_use $slvt_cells
set_dont_use $barred_cells
repair_routed_paths $rc_rules $eco_setup_margin $eco_hold_margin
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        $inst rename eco_[$inst getName]
    }
}

# RELEASED PLACES
# The repair's legalization shifts some released cells by a few sites to make room for larger
# neighbours, which the frozen placement forbids. Each shifted cell goes back to its place, a
# resized released cell that then overlaps a neighbour takes its released size again, and only new
# cells are legalized around them. Locking the released cells during the repair instead left it
# 55 ps short (run 302). The nets of every cell that changed are routed again.
global_route -start_incremental
set changed [dict create]
dict for {name record} $released {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $record master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        $inst setOrient $orient
        $inst setLocation {*}$location
        dict set changed $name 1
    }
}
foreach pass {1 2} {
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
    dict for {row cells} $rows {
        set reach {}
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell low high name
            if {$reach ne "" && $low < [lindex $reach 0]} {
                foreach other [list [lindex $reach 1] $name] {
                    if {![dict exists $released $other]} continue
                    set master [lindex [dict get $released $other] 0]
                    if {[[[$block findInst $other] getMaster] getName] ne $master} {
                        replace_cell $other $master
                        dict set changed $other 1
                    }
                }
            }
            if {$reach eq "" || $high > [lindex $reach 0]} {
                set reach [list $high $name]
            }
        }
    }
}
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
    if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
        dict set changed $name 1
    }
}
set rerouted [dict create]
foreach name [dict keys $changed] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
        dict set rerouted [$net getName] 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "eco: [dict size $changed] cells back in place or size, [dict size $rerouted] nets routed again"
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1

# LAST REPAIR
# What the reverted sizes cost is repaired again with every released cell locked in place.
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_routed_paths $rc_rules $eco_setup_margin $eco_hold_margin
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        $inst rename eco_$name
    } elseif {[dict exists $released $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
set_dont_use $slvt_cells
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

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/../common/spares.tcl

read_db $build/2_floorplan.odb
read_sdc constraints/fleabane_tlb_func.sdc
set_routing_layers -signal $routing_layers -clock $routing_layers

# SCAN FLOPS
swap_scan_flops $scan_swap scan_en
global_connect
report_design_area

# FETCH PORT
# The write selects and phases of the fetch ingress are held at the west end of the spine beside the
# fetch pins, so that the valid input reaches them within its budget, and so is the fetch return
# register, so that its outputs reach the pins within theirs. The ingress entries stay free, since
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
    if {[regexp {^u_ingress_if\.(write_phase|write_select)|^u_fetch_return\.} [$inst getName]]} {
        $group addInst $inst
        incr held
    }
}
puts "fetch port: $held cells held at the west end"

# STATION REGISTERS
# Each station register stands in the spine in front of the partition pin that it drives or
# samples, in the rows next to that partition, so that the top's side of each crossing is a short
# wire. Registers that serve both partitions of a pair stand in the middle of the spine. They are
# placed by script before global placement, in order of x from their pins, and held there while
# the rest is placed around them.
proc partition_pins {net direction depth} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {($direction eq "out") == [$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getName] eq "tlb_bank"} {
            lappend pins $iterm
        } elseif {$depth > 0 && [scan_is_buffer $master]} {
            foreach term [$inst getITerms] {
                set next [$term getNet]
                if {$next eq "NULL" || [[$term getMTerm] getSigType] ne "SIGNAL"} continue
                if {[$term isOutputSignal] == ($direction eq "out")} {
                    lappend pins {*}[partition_pins $next $direction [expr {$depth - 1}]]
                }
            }
        }
    }
    return $pins
}

set station_depth 5.4       ;# depth of the spine band next to each partition that holds them (um)
set station_gap 1.0         ;# free row length left after each register, as a share of its width
set station_reach 6.0       ;# furthest a register may stand from its pin in x (um)
set site_width [expr {int(0.054 * $units)}]

set bands {north {} south {} middle {}}
foreach inst [$block getInsts] {
    if {![regexp {^u_station_[0-9]+\.} [$inst getName]]} continue
    set master [$inst getMaster]
    if {[$master findMTerm SI] eq "NULL"} continue
    set pins {}
    foreach pin {D QN} direction {in out} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            lappend pins {*}[partition_pins $net $direction 2]
        }
    }
    if {$pins eq ""} continue
    set sides [lsort -unique [lmap pin $pins { expr {[[$pin getInst] getOrient] eq "R0" ? "north" : "south"} }]]
    # Their wires run to both partitions, and the partitions' timing views leave these paths so much
    # slack that the repairs never speed them up toward the input budget, so they get the strongest
    # drive.
    if {[llength $sides] != 1} {
        set sides middle
        $inst swapMaster [[ord::get_db] findMaster [regsub {^SDFHx[0-9]} [$master getName] SDFHx4]]
    }
    set x 0
    foreach pin $pins {
        set box [$pin getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    }
    dict lappend bands $sides [list [expr {$x / [llength $pins]}] $inst]
}

# Rows of each band, nearest the partition edge first, with the cells already fixed in them.
set rows {north {} south {} middle {}}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} continue
    dict lappend rows north [list [expr {$spine_top - [$box yMin]}] $row]
    dict lappend rows south [list [expr {[$box yMin] - $spine_bottom}] $row]
    dict lappend rows middle [list [expr {abs([$box yMin] - ($spine_top + $spine_bottom) / 2)}] $row]
}
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $spine_bottom || [$box yMin] >= $spine_top} continue
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

set placed 0
set far 0
foreach side {north south middle} {
    set band {}
    foreach row_entry [lsort -real -index 0 [dict get $rows $side]] {
        if {[lindex $row_entry 0] <= $station_depth * $units} {
            lappend band $row_entry
        }
    }
    foreach entry [lsort -real -index 0 [dict get $bands $side]] {
        lassign $entry target inst
        set width [[$inst getMaster] getWidth]
        set want [expr {int(round(($target - $width / 2.0) / $site_width)) * $site_width}]
        set reach [expr {int($station_reach * $units)}]
        set spot {}
        while {$spot eq ""} {
            foreach row_entry $band {
                set row [lindex $row_entry 1]
                set box [$row getBBox]
                set x [expr {max($want, [$box xMin])}]
                set busy [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
                set moved 1
                while {$moved} {
                    set moved 0
                    foreach span $busy {
                        lassign $span start end
                        if {$x < $end && $x + $width > $start} {
                            set x [expr {int(ceil(double($end - [$box xMin]) / $site_width)) * $site_width + [$box xMin]}]
                            set moved 1
                        }
                    }
                }
                if {$x + $width <= [$box xMax] && abs($x - $want) <= $reach} {
                    set spot [list $x $row]
                    break
                }
            }
            if {$spot eq ""} {
                set reach [expr {2 * $reach}]
                incr far
            }
        }
        lassign $spot x row
        set y [[$row getBBox] yMin]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + int($width * (1 + $station_gap))}]]
        incr placed
    }
}
puts "station registers: $placed placed in front of their pins, $far placed beyond the first reach"

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

foreach entry [concat {*}[dict values $bands]] {
    [lindex $entry 1] setPlacementStatus PLACED
}

# SCAN CHAINS
# The top's four chains are cut by x along the spine. Chains 4 to 19 pass through the partitions
# and are joined in the netlist.
stitch_scan_chains $scan_chains $scan_outputs

# SPARE CELLS
# Added after the chains are stitched, so that the spare flops stay out of them.
insert_spares $block [$block findNet clk] $build/spares.csv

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

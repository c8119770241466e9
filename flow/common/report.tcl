source $::env(BLOCK_FLOW)/setup.tcl

read_db $build/$::env(REPORT_STAGE).odb

# A stage with a clock tree is timed with propagated clocks and the budgets at the mean arrival.
if {[info exists ::env(REPORT_CLOCKED)]} {
    set ::clock_tree_built 1
}
# The warnings of reading the constraints are kept, so that queries that find nothing are counted.
with_output_to_variable constraint_messages {read_sdc $::env(REPORT_SDC)}
puts -nonewline $constraint_messages
set_routing_layers -signal $routing_layers -clock $routing_layers

# Routed stages are extracted, the others estimated from the placement.
if {[info exists ::env(REPORT_EXTRACT)]} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

set report $::env(REPORT_FILE)

# TIMING
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# AREA AND CELLS
# Cells are counted without taps, end caps and fillers; the SLVT share is taken over that count.
set cells 0
set slvt 0
set cell_area 0.0
set units [[ord::get_db_block] getDefUnits]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
report_design_area >> $report
set channel [open $report a]
puts $channel [format "cells %d\ncell area %.1f um2\nslvt cells %d (%.1f%%)" \
    $cells $cell_area $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
close $channel

# CHECKS
# The verbose setup check lists each unconstrained endpoint on an indented line of its own.
set block [ord::get_db_block]
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set unconstrained_count [regexp -all -line {^\s+\S} $unconstrained]
set unmatched_count [regexp -all -line {not found\.$} $constraint_messages]

# A macro is illegal when it is unplaced, reaches outside the core or overlaps another macro.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal_macros 0
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                      [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set overlaps 0
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            set overlaps 1
        }
    }
    if {![$inst isPlaced] || !$inside || $overlaps} {
        incr illegal_macros
    }
}

# SUPPLY PINS
set unconnected_supplies 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set use [[$pin getMTerm] getSigType]
        if {$use ni {POWER GROUND}} continue
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $use} {
            incr unconnected_supplies
        }
    }
}

# A supply net fails the grid check when any of its shapes or pins is cut off from the rest.
set open_supply_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName]} connected] || !$connected} {
        incr open_supply_nets
    }
}

set channel [open $report a]
puts $channel "unconstrained endpoints $unconstrained_count"
puts $channel "unmatched constraints $unmatched_count"
puts $channel "illegal macros $illegal_macros"
puts $channel "unconnected supply pins $unconnected_supplies"
puts $channel "open supply nets $open_supply_nets"

# Every signal net is open before routing, so unrouted nets are counted only on routed stages.
if {[info exists ::env(REPORT_EXTRACT)]} {
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    puts $channel "unrouted nets $unrouted"
}
close $channel

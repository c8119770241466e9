source $::env(BLOCK_FLOW)/setup.tcl

read_db $build/$::env(REPORT_STAGE).odb

# A stage with a clock tree is timed with propagated clocks and the budgets at the mean arrival.
if {[info exists ::env(REPORT_CLOCKED)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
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

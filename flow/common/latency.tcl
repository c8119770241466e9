# Mean clock arrival, midway between early and late, at the rising-edge flops and the macro
# clock pins that one clock reaches. Clock gates are left out, since they sit above the leaves.
proc clock_sink_arrivals {clock scene} {
    set head "($clock ^) r "
    set block [ord::get_db_block]
    set flops {}
    set macros {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
        if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
            lappend macros [expr {($early + $late) / 2}]
        } else {
            lappend flops [expr {($early + $late) / 2}]
        }
    }
    return [list $flops $macros]
}

proc report_clock_sinks {clock scene} {
    lassign [clock_sink_arrivals $clock $scene] flops macros
    set all [concat $flops $macros]
    if {![llength $all]} {
        error "report_clock_sinks: $clock reaches no register at $scene"
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    foreach {label times} [list flops $flops macros $macros all $all] {
        if {![llength $times]} continue
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts [format "clock sinks %s %s: %d pins, arrival %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
            $scene $label [llength $times] $low $high \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]]
    }
    return $mean
}

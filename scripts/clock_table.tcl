# ARRIVALS
# A pin's arrival is that of the rising edge, midway between early and late, as the port budgets
# count it. The latest late arrival is kept apart for the insertion target. Each scope's arrivals
# count from its offset, which is 0 unless a partition is timed from its own port.
proc clock_arrival {pin scope} {
    global clock_timed clock_offsets
    if {$scope ni $clock_timed} {
        return {0.0 0.0}
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        error "clock_table: no clock arrival at [get_full_name $pin]"
    }
    lassign [dict get $clock_offsets $scope] middle_offset late_offset
    list [expr {($early + $late) / 2.0 - $middle_offset}] [expr {$late - $late_offset}]
}

proc widen {range value} {
    lassign $range low high
    if {$low eq "" || $value < $low} {
        set low $value
    }
    if {$high eq "" || $value > $high} {
        set high $value
    }
    list $low $high
}

# Gives the leaf pins behind a partition's clock port, its tree's root once there is a tree.
proc clock_roots {bank} {
    set roots {}
    foreach pin [get_pins -quiet -of_objects [get_nets $bank/clk] -filter "direction == input"] {
        if {![get_property $pin is_hierarchical]} {
            lappend roots $pin
        }
    }
    if {![llength $roots]} {
        error "clock_table: nothing is clocked from $bank/clk"
    }
    return $roots
}

# ROWS
# One row for each partition copy and one for the top's own flops.
proc clock_rows_of {scopes} {
    global banks
    set rows [dict create]
    foreach scope $scopes {
        dict set rows $scope [dict create flop {} sram {} flops 0 srams 0 late {} port {} flop_sum 0.0 sink_sum 0.0]
    }

    # Flop and SRAM clock pins
    foreach pin [all_registers -clock_pins] {
        set scope [owner [get_full_name $pin]]
        if {$scope ni $scopes} continue
        set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram7_64x256" ? "sram" : "flop"}]
        lassign [clock_arrival $pin $scope] middle pin_late
        dict with rows $scope {
            set $kind [widen [set $kind] $middle]
            incr ${kind}s
            set late [lindex [widen $late $pin_late] 1]
            set sink_sum [expr {$sink_sum + $middle}]
            if {$kind eq "flop"} {
                set flop_sum [expr {$flop_sum + $middle}]
            }
        }
    }

    # Ports
    foreach scope $scopes {
        if {$scope eq "top"} {
            dict set rows top port 0.0
            continue
        }
        set port {}
        foreach pin [clock_roots $scope] {
            set port [widen $port [lindex [clock_arrival $pin $scope] 0]]
        }
        dict set rows $scope port [lindex $port 0]
    }
    return $rows
}

# TABLE
# A copy's clock-port latency is the mean arrival at its flops and SRAM clock pins, less the
# arrival at its port.
proc shown {range index} {
    expr {$range eq "" ? "-" : [format %.1f [lindex $range $index]]}
}

proc write_clock_table {rows states note} {
    global measure_build corner
    set text [open $measure_build/clock_$corner.rpt w]
    set table [open $measure_build/clock_$corner.csv w]
    puts $table "corner,scope,clock,port_ps,latency_ps,flop_min_ps,flop_max_ps,sram_min_ps,sram_max_ps,late_max_ps,flops,srams"
    puts $text "Clock arrivals at corner $corner (ps), clocks $note"
    puts $text [format "%-9s %7s %8s %9s %9s %9s %9s %9s %6s %6s" scope port latency "flop min" "flop max" \
        "SRAM min" "SRAM max" "late max" flops SRAMs]
    dict for {scope row} $rows {
        dict with row {
            if {$flops == 0} {
                error "clock_table: $scope has no clocked flops"
            }
            set latency [expr {$sink_sum / ($flops + $srams) - $port}]
            set line [list $scope [format %.1f $port] [format %.1f $latency] [shown $flop 0] [shown $flop 1] \
                [shown $sram 0] [shown $sram 1] [format %.1f $late] $flops $srams]
        }
        puts $text [format "%-9s %7s %8s %9s %9s %9s %9s %9s %6d %6d" {*}$line]
        puts $table [join [concat $corner $scope [dict get $states $scope] [lrange $line 1 end]] ,]
    }
    close $table
    close $text
}

# PARTITION TREES ALONE
# While the top has no tree, each copy's tree is timed from its own root, whose input gets the
# slew of a clock port driven from a tree (20 ps). This changes the session's clocks, so it runs
# after every other report.
proc partition_clock_rows {} {
    global banks clock_timed clock_offsets
    set roots {}
    foreach bank $banks {
        lappend roots {*}[clock_roots $bank]
    }
    set_propagated_clock $roots
    set_assigned_transition 20 $roots

    set clock_timed $banks
    foreach bank $banks {
        set offset {}
        foreach pin [clock_roots $bank] {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {$offset eq "" || $late < [lindex $offset 1]} {
                set offset [list [expr {($early + $late) / 2.0}] $late]
            }
        }
        dict set clock_offsets $bank $offset
    }
    clock_rows_of $banks
}

# ARRIVALS
# A pin's arrival is that of the rising edge, midway between early and late, as the port budgets
# count it. The latest late arrival is kept apart for the insertion target.
proc clock_arrival {pin} {
    global propagated
    if {!$propagated} {
        return {0.0 0.0}
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        error "clock_table: no clock arrival at [get_full_name $pin]"
    }
    list [expr {($early + $late) / 2.0}] $late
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

# Ranges by scope
set clock_rows [dict create]
foreach scope [concat $banks top] {
    dict set clock_rows $scope [dict create flop {} sram {} flops 0 srams 0 late {} port {} flop_sum 0.0 sink_sum 0.0]
}

# Flop and SRAM clock pins
foreach pin [all_registers -clock_pins] {
    set scope [owner [get_full_name $pin]]
    set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram7_64x256" ? "sram" : "flop"}]
    lassign [clock_arrival $pin] middle pin_late
    dict with clock_rows $scope {
        set $kind [widen [set $kind] $middle]
        incr ${kind}s
        set late [lindex [widen $late $pin_late] 1]
        set sink_sum [expr {$sink_sum + $middle}]
        if {$kind eq "flop"} {
            set flop_sum [expr {$flop_sum + $middle}]
        }
    }
}

# PORTS
# A partition's clock port is read at the first cells behind it, which is its tree's root once
# there is a tree. The top's own port is the clock source.
foreach bank $banks {
    set port {}
    foreach pin [get_pins -quiet -of_objects [get_nets $bank/clk] -filter "direction == input"] {
        if {[get_property $pin is_hierarchical]} continue
        set port [widen $port [lindex [clock_arrival $pin] 0]]
    }
    if {$port eq ""} {
        error "clock_table: nothing is clocked from $bank/clk"
    }
    dict set clock_rows $bank port [lindex $port 0]
}
dict set clock_rows top port 0.0

# TABLE
# A copy's clock-port latency is the mean arrival at its flops and SRAM clock pins, less the
# arrival at its port.
proc shown {range index} {
    expr {$range eq "" ? "-" : [format %.1f [lindex $range $index]]}
}

# Clock state
set clock_state [expr {$propagated ? "propagated" : $top_tree ? "ideal-no-partition-tree" :
    $bank_tree ? "ideal-no-top-tree" : "ideal-no-trees"}]

set clock_text [open $measure_build/clock_$corner.rpt w]
set clock_csv [open $measure_build/clock_$corner.csv w]
puts $clock_csv "corner,scope,clock,port_ps,latency_ps,flop_min_ps,flop_max_ps,sram_min_ps,sram_max_ps,late_max_ps,flops,srams"
puts $clock_text "Clock arrivals at corner $corner (ps), clocks $clock_note"
puts $clock_text [format "%-9s %7s %8s %9s %9s %9s %9s %9s %6s %6s" scope port latency "flop min" "flop max" \
    "SRAM min" "SRAM max" "late max" flops SRAMs]
dict for {scope row} $clock_rows {
    dict with row {
        if {$flops == 0} {
            error "clock_table: $scope has no clocked flops"
        }
        set latency [expr {$sink_sum / ($flops + $srams) - $port}]
        set line [list $scope [format %.1f $port] [format %.1f $latency] [shown $flop 0] [shown $flop 1] \
            [shown $sram 0] [shown $sram 1] [format %.1f $late] $flops $srams]
    }
    puts $clock_text [format "%-9s %7s %8s %9s %9s %9s %9s %9s %6d %6d" {*}$line]
    puts $clock_csv [join [concat $corner [lindex $line 0] $clock_state [lrange $line 1 end]] ,]
}
close $clock_csv
close $clock_text

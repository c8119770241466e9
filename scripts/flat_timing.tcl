set measure_build $::env(MEASURE_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set banks {u_bank_0 u_bank_1 u_bank_2 u_bank_3 u_bank_4 u_bank_5 u_bank_6 u_bank_7}

# LEVEL NETLISTS
# Without a SPEF from the flow, the parasitics are estimated from the placement.
if {[info exists ::env(FLAT_LEVEL)]} {
    set level $::env(FLAT_LEVEL)
    source flow/$level/setup.tcl
    read_db $::env(FLAT_DB)
    set_routing_layers -signal $routing_layers -clock $routing_layers
    write_verilog $measure_build/$level.v

    set note [open $measure_build/$level.parasitics w]
    if {$::env(FLAT_SPEF) ne ""} {
        puts $note [list $::env(FLAT_SPEF) "extracted ($::env(FLAT_SPEF))"]
    } else {
        estimate_parasitics -placement -spef_file $measure_build/$level.spef
        puts $note [list $measure_build/$level.spef "estimated from the placement of $::env(FLAT_DB)"]
    }
    close $note
    exit
}

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set corner_tag [dict get {ss SS ff FF} $corner]

# KIT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef

foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner_tag]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# NETLISTS
# The hierarchy is kept, because each partition's parasitics are read into its own instance.
read_verilog $measure_build/tlb_bank.v
read_verilog $measure_build/fleabane_tlb.v
link_design -hier fleabane_tlb

# Partition copies
# Linking gives each copy a module of its own, named after the instance.
foreach bank $banks {
    set cell [get_cells -quiet $bank]
    if {[llength $cell] != 1 || ![string match tlb_bank* [get_property $cell ref_name]]} {
        error "flat_timing: $bank is not an instance of tlb_bank"
    }
}

# CLOCK TREES
# A level has its tree once its clock port drives nothing but buffers and inverters. Until both
# levels have one, the clock stays ideal, because a propagated clock on bare nets times only their wire.
proc has_clock_tree {net} {
    set loads 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $pin is_hierarchical]} continue
        set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
            return 0
        }
        incr loads
    }
    expr {$loads > 0}
}

set top_tree [has_clock_tree [get_nets -of_objects [get_ports clk]]]
set bank_tree [has_clock_tree [get_nets u_bank_0/clk]]
set propagated [expr {$top_tree && $bank_tree}]
set clock_note [expr {$propagated ? "propagated through both trees" :
    "ideal, insertion taken as 0 (clock tree at the top: [expr {$top_tree ? "yes" : "no"}],\
in the partition: [expr {$bank_tree ? "yes" : "no"}])"}]

# PARASITICS
proc parasitics_of {level} {
    global measure_build
    set channel [open $measure_build/$level.parasitics]
    set entry [string trim [read $channel]]
    close $channel
    return $entry
}
lassign [parasitics_of fleabane_tlb] top_spef top_source
lassign [parasitics_of tlb_bank] bank_spef bank_source

proc read_parasitics {} {
    global top_spef bank_spef banks
    read_spef $top_spef
    foreach bank $banks {
        read_spef -path $bank $bank_spef
    }
}

# The port budgets take the mean clock arrival when the constraints are read, so the parasitics come
# first. They are read again after the constraints, whose port loads would otherwise be left out.
read_parasitics
if {$propagated} {
    set ::clock_tree_built 1
}
read_sdc constraints/fleabane_tlb_$mode.sdc
if {$propagated} {
    set_propagated_clock [all_clocks]
}
read_parasitics

# The top's constraints see each partition as one cell, so the SRAMs' typical-only derate is set here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Annotation
# Drivers without loads carry no wire, so they are counted apart from those that lack parasitics.
proc has_load {name} {
    set object [get_pins -quiet $name]
    if {![llength $object]} {
        set object [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $object]
    if {![llength $net]} {
        return 0
    }
    expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}
}

with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unloaded 0
set unannotated {}
foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[has_load $name]} {
        lappend unannotated $name
    } else {
        incr unloaded
    }
}
set annotation "[llength $unannotated] loaded drivers without parasitics[expr {[llength $unannotated] ?
    " ([join [lrange $unannotated 0 4] {, }])" : ""}], $unloaded drivers without loads left out"

# PATH SCOPES
proc owner {name} {
    if {[regexp {^(u_bank_[0-7])/} $name -> bank]} {
        return $bank
    }
    return top
}

# Startpoints by owner
set starts [dict create top [all_inputs -no_clocks]]
foreach pin [all_registers -clock_pins] {
    dict lappend starts [owner [get_full_name $pin]] $pin
}

# The scope "all" takes every path once more, unfiltered.
proc scopes_of {from to} {
    if {$from eq "all"} {
        return [list all]
    }
    if {$from eq "top"} {
        return [list [expr {$to eq "top" ? "top" : "into $to"}]]
    }
    if {$to eq $from} {
        return [list "inside $from"]
    }
    if {$to eq "top"} {
        return [list "out of $from"]
    }
    return [list "out of $from" "into $to"]
}

# Tally by scope
proc tally {check from ends} {
    global results
    foreach end $ends {
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} continue
        set endpoint [get_full_name [get_property $end endpoint]]
        set startpoint [get_full_name [get_property $end startpoint]]
        foreach scope [scopes_of $from [owner $endpoint]] {
            set key [list $scope $check]
            if {![dict exists $results $key]} {
                dict set results $key [list 0 Inf 0.0 {}]
            }
            lassign [dict get $results $key] count worst total path
            incr count
            if {$slack < $worst} {
                set worst $slack
                set path "$startpoint to $endpoint"
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
            }
            dict set results $key [list $count $worst $total $path]
        }
    }
}

# Timing queries
set results [dict create]
set every 10000000
foreach check {setup hold} delay {max min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count $every -endpoint_path_count 1]
    tally $check all $ends
    dict for {from pins} $starts {
        if {![llength $pins]} continue
        tally $check $from [find_timing_paths -from $pins -path_delay $delay -group_path_count $every \
            -endpoint_path_count 1]
    }
}

proc scopes_all {} {
    global banks
    set order {all top}
    foreach bank $banks {
        lappend order "into $bank" "out of $bank" "inside $bank"
    }
    return $order
}

# REPORT
set report [open $measure_build/flat_${corner}_${mode}.rpt w]
set table [open $measure_build/flat_${corner}_${mode}.csv w]
puts $report "Flat timing of fleabane_tlb with eight tlb_bank instances, corner $corner, mode $mode"
puts $report "clocks: $clock_note"
puts $report "parasitics: fleabane_tlb $top_source; tlb_bank $bank_source"
puts $report "annotation: $annotation"
puts $report ""
puts $report [format "%-18s %9s %10s %6s %9s %10s %6s" scope "setup WNS" "setup TNS" ends "hold WNS" "hold TNS" ends]

proc figure {value} {
    expr {$value eq "Inf" ? "-" : [format %.1f $value]}
}

# Scope table
set missing {}
foreach scope [scopes_all] {
    set row [list $scope]
    set line [format %-18s $scope]
    foreach check {setup hold} {
        set key [list $scope $check]
        if {![dict exists $results $key]} {
            lappend missing "$scope $check"
            set entry {0 Inf 0.0 {}}
        } else {
            set entry [dict get $results $key]
        }
        lassign $entry count worst total
        append line [format " %9s %10s %6d" [figure $worst] [format %.1f $total] $count]
        lappend row [figure $worst] [format %.1f $total] $count
    }
    puts $report $line
    puts $table [join [concat $corner $mode $row] ,]
}
close $table

# Worst paths
puts $report ""
puts $report "Worst path of each scope"
foreach scope [scopes_all] {
    foreach check {setup hold} {
        set key [list $scope $check]
        if {[dict exists $results $key]} {
            lassign [dict get $results $key] count worst total path
            puts $report [format "%-18s %-5s %8s  %s" $scope $check [figure $worst] $path]
        }
    }
}
if {[llength $missing]} {
    puts $report ""
    puts $report "No paths found for: [join $missing {, }]"
}

# Full paths
foreach delay {max min} {
    with_output_to_variable text {
        report_checks -path_delay $delay -group_path_count 3 -fields {slew cap fanout} -digits 1
    }
    puts $report "\n$text"
}
close $report

# CLOCK TABLE
if {$mode eq "func"} {
    source [file dirname [info script]]/clock_table.tcl
    set clock_timed [expr {$propagated ? [concat $banks top] : {}}]
    set clock_offsets [dict create]
    set clock_states [dict create]
    set state [expr {$propagated ? "propagated" : $top_tree ? "ideal-no-partition-tree" :
        $bank_tree ? "ideal-no-top-tree" : "ideal-no-trees"}]
    foreach scope [concat $banks top] {
        dict set clock_offsets $scope {0.0 0.0}
        dict set clock_states $scope $state
    }
    set clock_rows [clock_rows_of [concat $banks top]]
}

# PARTITION BUDGETS
# Each partition port is timed flat against the mean clock arrival at that copy's flops, as its
# budgets count. Inputs are read at the first cells inside and outputs at the last, so the short
# wire between those cells and the pin counts as outside the partition.
proc pin_times {pin} {
    set times {}
    foreach name {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                  slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        set value [get_property $pin $name]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            return {}
        }
        dict set times $name $value
    }
    return $times
}

proc constraint_value {text pattern} {
    if {![regexp $pattern $text -> value]} {
        error "flat_timing: no match for $pattern in the constraints"
    }
    return $value
}

if {$mode eq "func"} {
    set channel [open constraints/fleabane_tlb_$mode.sdc]
    set text [read $channel]
    close $channel
    set setup_uncertainty [constraint_value $text {set_clock_uncertainty\s+-setup\s+([0-9.]+)}]
    set hold_uncertainty [constraint_value $text {set_clock_uncertainty\s+-hold\s+([0-9.]+)}]
    set period [get_property [get_clocks clk] period]

    set budget [open $measure_build/budget_$corner.csv w]
    puts $budget "corner,instance,port,direction,late_ps,early_ps"
    set untimed 0
    foreach bank $banks {
        set mean [expr {[dict get $clock_rows $bank flop_sum] / [dict get $clock_rows $bank flops]}]
        foreach port [get_pins $bank/*] {
            set name [get_full_name $port]
            set direction [get_property $port direction]
            if {$name eq "$bank/clk"} continue
            set side [expr {$direction eq "input" ? "input" : "output"}]
            set late {}
            set early {}
            foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == $side"] {
                set times [pin_times $pin]
                if {$times eq ""} continue
                dict with times {
                    if {$side eq "input"} {
                        set pin_late [expr {max($arrival_max_rise, $arrival_max_fall) - $mean}]
                        set pin_early [expr {min($arrival_min_rise, $arrival_min_fall) - $mean}]
                    } else {
                        # Outside delays that the flat required times leave to the port.
                        set required_late [expr {min($arrival_max_rise + $slack_max_rise,
                                                     $arrival_max_fall + $slack_max_fall)}]
                        set required_early [expr {max($arrival_min_rise - $slack_min_rise,
                                                      $arrival_min_fall - $slack_min_fall)}]
                        set pin_late [expr {$period + $mean - $setup_uncertainty - $required_late}]
                        set pin_early [expr {$mean + $hold_uncertainty - $required_early}]
                    }
                }
                set late [expr {$late eq "" ? $pin_late : max($late, $pin_late)}]
                set early [expr {$early eq "" ? $pin_early : min($early, $pin_early)}]
            }
            if {$late eq ""} {
                incr untimed
                continue
            }
            puts $budget [join [list $corner $bank [string range $name [string length $bank/] end] $side \
                [format %.1f $late] [format %.1f $early]] ,]
        }
    }
    close $budget
    puts "partition budgets $corner: $untimed ports untimed in this mode"

    if {!$propagated && $bank_tree} {
        dict for {scope row} [partition_clock_rows] {
            dict set clock_rows $scope $row
            dict set clock_states $scope partition-tree
        }
        set clock_note "$clock_note, each partition's tree timed alone from its root"
    }
    write_clock_table $clock_rows $clock_states $clock_note
}

# Summary
puts "flat timing $corner $mode: clocks $clock_note"
foreach scope {all top} {
    lassign [dict get $results [list $scope setup]] count setup_worst setup_total
    lassign [dict get $results [list $scope hold]] count hold_worst hold_total
    puts [format "flat timing %s %s %s: setup WNS %s TNS %.1f, hold WNS %s TNS %.1f" $corner $mode $scope \
        [figure $setup_worst] $setup_total [figure $hold_worst] $hold_total]
}
if {[llength $missing]} {
    error "flat_timing: no paths for [join $missing {, }]"
}

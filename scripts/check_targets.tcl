package require csv

# LIMITS
set slvt_limit 35.0
set insertion_limit 640.0
set skew_levels_limit 120.0
set skew_partition_limit 60.0
set hold_buffer_limit 7.0
set banks {u_bank_0 u_bank_1 u_bank_2 u_bank_3 u_bank_4 u_bank_5 u_bank_6 u_bank_7}
set corners {ss ff}
set modes {func shift}
set setup_corners {ss}
set hold_corners {ss ff}

# Hold repair names each buffer it adds holdN, and nothing else in the flow takes that name.
set hold_buffer_name {^hold[0-9]+$}

# ARGUMENTS
set options [dict create -bank_def {} -top_def {} -lef {} -floorplan {} -clock {} -flat {} -budget {} -bank_sdc {} -open {}]
foreach {flag value} $argv {
    if {![dict exists $options $flag]} {
        puts "FAIL  arguments: unknown flag $flag"
        exit 1
    }
    dict lappend options $flag {*}$value
}
set open_targets [dict get $options -open]

# VERDICTS
set failed 0
proc verdict {item ok detail} {
    global failed
    set status [expr {$ok ? "PASS" : "FAIL"}]
    if {!$ok} {
        incr failed
    }
    puts [format "%-13s %s: %s" $status $item $detail]
}

proc not_measured {target item reason} {
    global failed open_targets
    if {$target in $open_targets} {
        set reason "$reason, expected open"
    } else {
        incr failed
    }
    puts [format "%-13s %s: %s" "NOT MEASURED" $item $reason]
}

# Only the clock targets can wait for a layout stage, so only they may be listed as open.
foreach target $open_targets {
    if {$target ni {insertion skew_levels skew_partition}} {
        verdict "open targets" 0 "$target cannot be left open, only insertion, skew_levels and skew_partition"
    }
}

proc read_lines {file} {
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    return $lines
}

proc read_table {file} {
    set rows {}
    foreach line [read_lines $file] {
        if {[string trim $line] ne ""} {
            lappend rows [csv::split $line]
        }
    }
    return $rows
}

# CELL LIBRARY
# Cells are counted as in the flow's reports: taps, end caps, fillers, decaps and macros are left out.
set masters [dict create]
foreach file [dict get $options -lef] {
    if {![file readable $file]} {
        verdict "LEF $file" 0 "missing or unreadable"
        continue
    }
    set name {}
    foreach line [read_lines $file] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
            dict set masters $name [dict create class {} width 0 height 0]
        } elseif {$name ne "" && [regexp {^\s*CLASS\s+([^;]+?)\s*;} $line -> class]} {
            if {[dict get $masters $name class] eq ""} {
                dict set masters $name class $class
            }
        } elseif {$name ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
            dict set masters $name width $width
            dict set masters $name height $height
        }
    }
}

proc is_cell {class} {
    expr {[string match CORE* $class] && $class ni {{CORE SPACER} {CORE WELLTAP}} && ![string match ENDCAP* $class]}
}

# Gives {cells slvt area hold_area} of the standard cells of a DEF.
proc count_cells {file} {
    global masters hold_buffer_name
    set cells 0
    set slvt 0
    set area 0.0
    set hold_area 0.0
    set inside 0
    set seen 0
    foreach line [read_lines $file] {
        if {[regexp {^\s*COMPONENTS\s+[0-9]+} $line]} {
            set inside 1
            set seen 1
            continue
        }
        if {[regexp {^\s*END\s+COMPONENTS} $line]} {
            set inside 0
            continue
        }
        if {!$inside || ![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} continue
        if {![dict exists $masters $master]} {
            error "master $master of $name is in no LEF"
        }
        set entry [dict get $masters $master]
        if {![is_cell [dict get $entry class]]} continue
        set size [expr {[dict get $entry width] * [dict get $entry height]}]
        incr cells
        set area [expr {$area + $size}]
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt
        }
        if {[regexp $hold_buffer_name $name]} {
            set hold_area [expr {$hold_area + $size}]
        }
    }
    if {!$seen || $cells == 0} {
        error "no standard cells in $file"
    }
    list $cells $slvt $area $hold_area
}

# SLVT SHARE AND HOLD BUFFERS
# The top's figure for both levels counts each partition eight times.
set counts [dict create]
foreach level {tlb_bank fleabane_tlb} flag {-bank_def -top_def} {
    set file [dict get $options $flag]
    if {$file eq "" || ![file readable $file]} {
        verdict "SLVT $level" 0 "layout [expr {$file eq "" ? "not given" : "$file missing"}]"
        verdict "hold buffers $level" 0 "layout [expr {$file eq "" ? "not given" : "$file missing"}]"
        continue
    }
    if {[catch {count_cells $file} figures]} {
        verdict "SLVT $level" 0 "$file unreadable: $figures"
        verdict "hold buffers $level" 0 "$file unreadable: $figures"
        continue
    }
    dict set counts $level $figures
}

proc judge_cells {item cells slvt area hold_area} {
    global slvt_limit hold_buffer_limit
    set share [expr {100.0 * $slvt / $cells}]
    verdict "SLVT $item" [expr {$share <= $slvt_limit}] \
        [format "%.1f%% (%d of %d cells), limit %.0f%%" $share $slvt $cells $slvt_limit]
    set hold_share [expr {100.0 * $hold_area / $area}]
    verdict "hold buffers $item" [expr {$hold_share < $hold_buffer_limit}] \
        [format "%.2f%% (%.1f of %.1f um2 of cells), limit under %.0f%%" $hold_share $hold_area $area $hold_buffer_limit]
}

dict for {level figures} $counts {
    judge_cells $level {*}$figures
}
if {[dict size $counts] == 2} {
    lassign [dict get $counts tlb_bank] cells slvt area hold_area
    lassign [dict get $counts fleabane_tlb] top_cells top_slvt top_area top_hold_area
    judge_cells "both levels" [expr {8 * $cells + $top_cells}] [expr {8 * $slvt + $top_slvt}] \
        [expr {8 * $area + $top_area}] [expr {8 * $hold_area + $top_hold_area}]
} else {
    verdict "SLVT both levels" 0 "a level's layout is missing"
    verdict "hold buffers both levels" 0 "a level's layout is missing"
}

# UTILIZATION AND CHANNELS
# The floorplan check measures both, and its own verdict lines are taken over.
foreach target {utilization channels} {
    set found {}
    foreach file [dict get $options -floorplan] {
        if {![file readable $file]} continue
        foreach line [read_lines $file] {
            if {[regexp "^(PASS|FAIL)\\s+$target:\\s*(.*)$" $line -> status detail]} {
                lappend found [list $status $detail]
            }
        }
    }
    if {[llength $found] != 1} {
        verdict $target 0 "[llength $found] verdicts in the floorplan check's logs, 1 expected"
        continue
    }
    lassign [lindex $found 0] status detail
    verdict $target [expr {$status eq "PASS"}] "$detail (floorplan check)"
}

# CLOCK TABLES
# Insertion is the latest late arrival at a flop or SRAM clock pin. Skew is taken between the earliest
# and latest arrivals, across both levels and within each partition.
set clock_tables [dict create]
foreach file [dict get $options -clock] {
    if {![file readable $file]} {
        verdict "clock table $file" 0 "missing or unreadable"
        continue
    }
    set rows [lassign [read_table $file] header]
    foreach row $rows {
        set entry [dict create]
        foreach key $header value $row {
            dict set entry $key $value
        }
        dict set clock_tables [dict get $entry corner] [dict get $entry scope] $entry
    }
}

set ideal_clocks 0
foreach corner $corners {
    if {![dict exists $clock_tables $corner]} {
        verdict "clock table $corner" 0 "missing"
        continue
    }
    set table [dict get $clock_tables $corner]
    set scopes [concat $banks top]
    set absent [lmap scope $scopes {expr {[dict exists $table $scope] ? [continue] : $scope}}]
    if {[llength $absent]} {
        verdict "clock table $corner" 0 "no row for [join $absent {, }]"
        continue
    }
    set reasons {
        ideal-no-trees "clocks are ideal, neither level has a clock tree yet"
        ideal-no-top-tree "clocks are ideal, the top has no clock tree yet"
        ideal-no-partition-tree "clocks are ideal, the partition has no clock tree yet"
    }
    set top_state [dict get $table top clock]
    set bank_states [lsort -unique [lmap scope $banks {dict get $table $scope clock}]]
    if {[llength $bank_states] != 1 || ($top_state ne "propagated" && ![dict exists $reasons $top_state]) ||
            $bank_states ni [list $top_state partition-tree]} {
        verdict "clock table $corner" 0 "clock states [lsort -unique [concat $top_state $bank_states]] in one table"
        continue
    }
    if {$top_state ne "propagated"} {
        set ideal_clocks 1
        set reason [dict get $reasons $top_state]
        not_measured insertion "insertion $corner" $reason
        not_measured skew_levels "skew across levels $corner" $reason
    }
    if {$bank_states ni {propagated partition-tree}} {
        not_measured skew_partition "skew within a partition $corner" $reason
    }

    set latest {}
    set lows {}
    set highs {}
    set worst_bank {}
    set worst_skew -1
    foreach scope $scopes {
        set row [dict get $table $scope]
        set values {}
        foreach key {flop_min_ps flop_max_ps sram_min_ps sram_max_ps} {
            set value [dict get $row $key]
            if {$value ne "-"} {
                lappend values $value
            }
        }
        lappend latest [list [dict get $row late_max_ps] $scope]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        lappend lows $low
        lappend highs $high
        if {$scope ne "top" && $high - $low > $worst_skew} {
            set worst_skew [expr {$high - $low}]
            set worst_bank $scope
        }
    }
    if {$top_state eq "propagated"} {
        lassign [lindex [lsort -real -decreasing -index 0 $latest] 0] insertion scope
        verdict "insertion $corner" [expr {$insertion <= $insertion_limit}] \
            [format "%.1f ps (%s), limit %.0f ps" $insertion $scope $insertion_limit]
        set skew [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]
        verdict "skew across levels $corner" [expr {$skew <= $skew_levels_limit}] \
            [format "%.1f ps, limit %.0f ps" $skew $skew_levels_limit]
    }
    if {$bank_states in {propagated partition-tree}} {
        set alone [expr {$bank_states eq "partition-tree" ? ", each tree timed alone from its root" : ""}]
        verdict "skew within a partition $corner" [expr {$worst_skew <= $skew_partition_limit}] \
            [format "%.1f ps (%s), limit %.0f ps%s" $worst_skew $worst_bank $skew_partition_limit $alone]
    }
}

# FLAT TIMING
# Setup is judged at the slow corner and hold at both, in both modes, over every path and in every
# partition context. Each context must have been timed.
set flat [dict create]
foreach file [dict get $options -flat] {
    if {![file readable $file]} {
        verdict "flat timing table $file" 0 "missing or unreadable"
        continue
    }
    foreach row [read_table $file] {
        lassign $row corner mode scope setup_wns setup_tns setup_ends hold_wns hold_tns hold_ends
        dict set flat $corner $mode $scope [dict create setup [list $setup_wns $setup_tns $setup_ends] \
            hold [list $hold_wns $hold_tns $hold_ends]]
    }
}

set flat_scopes {all top}
foreach bank $banks {
    lappend flat_scopes "into $bank" "out of $bank" "inside $bank"
}
set clock_note [expr {$ideal_clocks ? ", ideal clocks" : ""}]

foreach check {setup hold} check_corners [list $setup_corners $hold_corners] {
    foreach corner $check_corners {
        foreach mode $modes {
            set item "flat $check $corner $mode"
            if {![dict exists $flat $corner $mode]} {
                verdict $item 0 "no flat timing table"
                continue
            }
            set table [dict get $flat $corner $mode]
            set absent {}
            set worst {}
            foreach scope $flat_scopes {
                if {![dict exists $table $scope]} {
                    lappend absent $scope
                    continue
                }
                lassign [dict get $table $scope $check] wns tns ends
                if {$ends == 0 || $wns eq "-"} {
                    lappend absent $scope
                } elseif {$scope ne "all"} {
                    lappend worst [list $wns $scope]
                }
            }
            if {[llength $absent]} {
                verdict $item 0 "no $check paths in [join $absent {, }]"
                continue
            }
            lassign [dict get $table all $check] wns tns ends
            lassign [lindex [lsort -real -index 0 $worst] 0] scope_wns scope
            verdict $item [expr {$wns >= 0}] \
                [format "WNS %.1f ps, TNS %.1f ps over %d endpoints, worst context %s%s, limit 0 ps" \
                    $wns $tns $ends $scope $clock_note]
        }
    }
}

# PARTITION BUDGETS
# Every copy's ports are held to the budgets in the partition's own constraints, which give a
# delay for each port pattern, direction and bound.
set budgets {}
set sdc [dict get $options -bank_sdc]
if {$sdc eq "" || ![file readable $sdc]} {
    verdict "partition budgets" 0 "partition constraints [expr {$sdc eq "" ? "not given" : "$sdc missing"}]"
} else {
    foreach line [read_lines $sdc] {
        if {[regexp {^\s*set_(input|output)_delay\s.*-(max|min)\s+([-0-9.]+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} \
                $line -> direction bound value patterns]} {
            lappend budgets [list $direction $bound $value $patterns]
        }
    }
    if {![llength $budgets]} {
        verdict "partition budgets" 0 "no port delays found in $sdc"
    }
}

proc budget_of {direction bound port} {
    global budgets
    foreach entry $budgets {
        lassign $entry entry_direction entry_bound value patterns
        if {$entry_direction ne $direction || $entry_bound ne $bound} continue
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $value
            }
        }
    }
    return {}
}

set budget_rows [dict create]
foreach file [dict get $options -budget] {
    if {![file readable $file]} {
        verdict "budget table $file" 0 "missing or unreadable"
        continue
    }
    foreach row [lrange [read_table $file] 1 end] {
        dict lappend budget_rows [lindex $row 0] [lrange $row 1 end]
    }
}

# Late figures must stay within the max budget, early ones at or above the min budget. The minimum
# output delay is left out, because the specification leaves the return registers' hold to the
# top, and flat hold judges it out of each copy.
foreach corner $corners {
    if {![llength $budgets]} break
    if {![dict exists $budget_rows $corner]} {
        verdict "budget table $corner" 0 "missing"
        continue
    }
    foreach direction {input output} {
        foreach bound {max min} column {3 4} {
            if {$direction eq "output" && $bound eq "min"} continue
            set worst {}
            set unbudgeted {}
            set ports 0
            foreach row [dict get $budget_rows $corner] {
                lassign $row instance port row_direction
                if {$row_direction ne $direction} continue
                set budget [budget_of $direction $bound $port]
                if {$budget eq ""} {
                    lappend unbudgeted $instance/$port
                    continue
                }
                incr ports
                set figure [lindex $row $column]
                set margin [expr {$bound eq "max" ? $budget - $figure : $figure - $budget}]
                if {$worst eq "" || $margin < [lindex $worst 0]} {
                    set worst [list $margin $figure $budget $instance/$port]
                }
            }
            set item "$direction budget $bound $corner"
            if {[llength $unbudgeted]} {
                verdict $item 0 "no budget for [llength $unbudgeted] ports, first [lindex $unbudgeted 0]"
            } elseif {$worst eq ""} {
                verdict $item 0 "no timed $direction ports"
            } else {
                lassign $worst margin figure budget port
                verdict $item [expr {$margin >= 0}] [format "%.1f ps at %s, budget %s %s ps, over %d ports" \
                    $figure $port [expr {$bound eq "max" ? "at most" : "at least"}] $budget $ports]
            }
        }
    }
}

puts [expr {$failed ? "$failed target checks failed" : "every target met"}]
exit [expr {$failed > 0}]

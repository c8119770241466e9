set passed 0
set failed 0

proc report {ok item detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS  $item: $detail"
    } else {
        incr failed
        puts "FAIL  $item: $detail"
    }
}

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0 ? 1 : 0}]
}

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc inside {value low high} {
    expr {$value >= $low - 1e-6 && $value <= $high + 1e-6}
}

# TARGETS
set utilization_range {0.60 0.64}
set channel_limit 12.0
set keep_out_least 0.5
set bank_pin_span 150.0
set clock_pin_offset 2.0
set bank_chains 2
set top_chains 4
set top_chains_total 20
set spare_mix {
    INVx1 24 NAND2x1 20 NOR2x1 20 AOI21x1 16 AOI22x1 16 XOR2x1 8 AO22x1 16 BUFx2 12 BUFx4 12 DFFHQNx1 6
}
set spare_suffix _ASAP7_75t_R
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_loads 16
set spare_distance 60.0         ;# unit cell to the farthest spare of its nearest cluster (um)
set spare_clock clk

# INPUTS
foreach name {FLOW_HOME CHECK_LEVEL CHECK_DEF CHECK_SETTINGS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        report 0 inputs "$name is not set"
        finish
    }
}
set level $::env(CHECK_LEVEL)
if {$level ni {tlb_bank fleabane_tlb}} {
    report 0 inputs "unknown level $level"
    finish
}
set limits_file signoff/$level.limits.toml
foreach file [concat [list $::env(CHECK_DEF) $limits_file] $::env(CHECK_SETTINGS)] {
    if {![file readable $file]} {
        report 0 inputs "cannot read $file"
        finish
    }
}

set kit $::env(FLOW_HOME)/platforms/asap7/lef
set lefs [list $kit/asap7_tech_1x_201209.lef $kit/asap7sc7p5t_28_R_1x_220121a.lef \
    $kit/asap7sc7p5t_28_L_1x_220121a.lef $kit/asap7sc7p5t_28_SL_1x_220121a.lef $kit/fakeram7_64x256.lef]
if {[info exists ::env(CHECK_LEFS)]} {
    lappend lefs {*}$::env(CHECK_LEFS)
}
if {[catch {
    foreach lef $lefs {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
} message]} {
    report 0 inputs "reading the layout failed: $message"
    finish
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    report 0 inputs "$::env(CHECK_DEF) holds no design"
    finish
}
report 1 inputs "$level from $::env(CHECK_DEF)"

set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

# GEOMETRY
proc box_of {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set y0 [expr {max($ay0, $by0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$x1 - $x0 > 1e-6 && $y1 - $y0 > 1e-6} {
        return [list $x0 $y0 $x1 $y1]
    }
    return {}
}

proc contains {outer inner} {
    lassign $outer ox0 oy0 ox1 oy1
    lassign $inner ix0 iy0 ix1 iy1
    expr {$ix0 >= $ox0 - 1e-6 && $iy0 >= $oy0 - 1e-6 && $ix1 <= $ox1 + 1e-6 && $iy1 <= $oy1 + 1e-6}
}

# A macro has a keep-out when it carries a halo, or when no row comes within the least keep-out of its
# outline except where a placement blockage covers the row.
proc keep_out_missing {inst} {
    global keep_out_least
    if {[$inst getHalo] ne "NULL"} {
        return {}
    }
    lassign [box_of $inst] x0 y0 x1 y1
    set ring [list [expr {$x0 - $keep_out_least}] [expr {$y0 - $keep_out_least}] \
        [expr {$x1 + $keep_out_least}] [expr {$y1 + $keep_out_least}]]
    set blockages {}
    foreach blockage [[ord::get_db_block] getBlockages] {
        set box [$blockage getBBox]
        lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set shared [overlap $ring [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]]
        if {$shared eq ""} continue
        set covered 0
        foreach blockage $blockages {
            if {[contains $blockage $shared]} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            return [format "row %s reaches %.3f %.3f" [$row getName] [lindex $shared 0] [lindex $shared 1]]
        }
    }
    return {}
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# PINS
# Each signal port gives its side of the die, its layers and the centre of its first shape.
proc pin_places {} {
    global die_x0 die_y0 die_x1 die_y1
    set places {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set side unplaced
        set layers {}
        set centre {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
                set x0 [um [$box xMin]]
                set y0 [um [$box yMin]]
                set x1 [um [$box xMax]]
                set y1 [um [$box yMax]]
                if {$centre eq ""} {
                    set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
                    if {abs($y1 - $die_y1) < 1e-6} {
                        set side north
                    } elseif {abs($y0 - $die_y0) < 1e-6} {
                        set side south
                    } elseif {abs($x0 - $die_x0) < 1e-6} {
                        set side west
                    } elseif {abs($x1 - $die_x1) < 1e-6} {
                        set side east
                    } else {
                        set side inside
                    }
                }
            }
        }
        dict set places [$bterm getName] [list $side [lsort -unique $layers] $centre]
    }
    return $places
}

# Ports whose names match one of the patterns must all stand on the side, with x (north, south) or y (west,
# east) inside the span.
proc check_pins {item places patterns side low high} {
    set count 0
    set wrong {}
    dict for {name place} $places {
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
            }
        }
        if {!$match} continue
        incr count
        lassign $place pin_side layers centre
        lassign $centre x y
        set along [expr {$side in {north south} ? $x : $y}]
        if {$pin_side ne $side || $centre eq "" || ![inside $along $low $high]} {
            lappend wrong "$name ($pin_side [format %.2f [expr {$along eq {} ? 0 : $along}]])"
        }
    }
    set span [format "%s %.2f to %.2f um" $side $low $high]
    if {$count == 0} {
        report 0 $item "no port matches $patterns"
    } elseif {[llength $wrong]} {
        report 0 $item "[llength $wrong] of $count ports off $span, first [lindex $wrong 0]"
    } else {
        report 1 $item "$count ports on $span"
    }
}

# ROUTING LAYERS
proc layer_number {name} {
    if {![regexp {^M([0-9]+)$} $name -> number]} {
        return -1
    }
    return $number
}

proc limit_of {file key} {
    set text [read [set channel [open $file]]]
    close $channel
    if {[regexp -line "^\\s*$key\\s*=\\s*\"(M\[0-9\]+)\"" $text -> layer]} {
        return $layer
    }
    return {}
}

if {[catch {
    set top_layer [limit_of $limits_file top_layer]
    set top_supply_layer [limit_of $limits_file top_supply_layer]
    if {$top_layer eq "" || $top_supply_layer eq ""} {
        report 0 "routing limits" "$limits_file gives no top_layer or top_supply_layer"
    } else {
        # The settings may name the top layer as a variable of the flow, as a layer range or in set_routing_layers.
        set found {}
        foreach file $::env(CHECK_SETTINGS) {
            set text [read [set channel [open $file]]]
            close $channel
            foreach {-> layer} [regexp -all -inline -line -nocase {^\s*set\s+(?:::)?(?:env\()?max_routing_layer\)?\s+"?(M[0-9]+)} $text] {
                lappend found $layer
            }
            foreach {-> low layer} [regexp -all -inline -line {set_routing_layers\s.*-signal\s+"?(M[0-9]+)-(M[0-9]+)} $text] {
                lappend found $layer
            }
            foreach {-> low layer} [regexp -all -inline -line {^\s*set\s+routing_layers\s+"?(M[0-9]+)-(M[0-9]+)} $text] {
                lappend found $layer
            }
        }
        if {![llength $found]} {
            report 0 "routing layers in settings" "no top routing layer in $::env(CHECK_SETTINGS)"
        } else {
            set highest [lindex [lsort -integer [lmap layer $found {layer_number $layer}]] end]
            report [expr {$highest <= [layer_number $top_layer]}] "routing layers in settings" \
                "highest signal layer M$highest, limit $top_layer"
        }

        set highest 0
        dict for {name place} [pin_places] {
            foreach layer [lindex $place 1] {
                set highest [expr {max($highest, [layer_number $layer])}]
            }
        }
        report [expr {$highest > 0 && $highest <= [layer_number $top_layer]}] "pin layers" "highest M$highest, limit $top_layer"

        set highest 0
        foreach net [$block getNets] {
            if {![$net isSpecial]} continue
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia]} continue
                    set highest [expr {max($highest, [layer_number [[$box getTechLayer] getName]])}]
                }
            }
        }
        report [expr {$highest > 0 && $highest <= [layer_number $top_supply_layer]}] "supply layers" \
            "highest M$highest, limit $top_supply_layer"
    }
} message]} {
    report 0 "routing layers" "check stopped: $message"
}

# SCAN CHAINS
proc is_scan_flop {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}
}

proc is_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        return 0
    }
    expr {[regexp {^(BUF|INV|HB)} [$master getName]]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# From a net, the next step of a chain, looked for through up to 64 repeaters in a row. A scan
# output port comes first, then a scan flop's SI, then a partition's scan input. Any other port
# is reported only when none of these is found.
proc next_hop {net visited_name} {
    upvar $visited_name visited
    set front [list $net]
    for {set depth 0} {$depth < 64 && [llength $front]} {incr depth} {
        set found {}
        set next {}
        foreach current $front {
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] ne "OUTPUT"} continue
                set rank [expr {[string match scan_out* [$bterm getName]] ? 0 : 3}]
                lappend found [list $rank port [$bterm getName]]
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {[[$inst getMaster] isBlock]} {
                    if {[string match scan_in* $pin]} {
                        lappend found [list 2 partition "[$inst getName]/$pin"]
                    }
                } elseif {$pin eq "SI" && [is_scan_flop $inst]} {
                    if {![info exists visited([$inst getName])]} {
                        lappend found [list 1 flop $inst]
                    }
                } elseif {[is_repeater $inst] && ![info exists visited(repeater:[$inst getName])]} {
                    set visited(repeater:[$inst getName]) 1
                    set out [output_net $inst]
                    if {$out ne "NULL"} {
                        lappend next $out
                    }
                }
            }
        }
        set found [lsort -integer -index 0 $found]
        if {[llength $found] && [lindex $found 0 0] < 3} {
            return [lrange [lindex $found 0] 1 2]
        }
        if {[llength $found] && ![info exists other]} {
            set other [lrange [lindex $found 0] 1 2]
        }
        set front $next
    }
    if {[info exists other]} {
        return $other
    }
    return [list none {}]
}

# Follows a chain from a net; returns where it ends and the number of flops on the way.
proc trace {net visited_name} {
    upvar $visited_name visited
    set flops 0
    while {1} {
        lassign [next_hop $net visited] kind target
        if {$kind ne "flop"} {
            return [list $kind $target $flops]
        }
        set visited([$target getName]) 1
        incr flops
        set net [output_net $target]
        if {$net eq "NULL"} {
            return [list open [$target getName] $flops]
        }
    }
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        return NULL
    }
    $bterm getNet
}

proc check_chain {chain visited_name} {
    upvar $visited_name visited
    set net [port_net "scan_in\[$chain\]"]
    if {$net eq "NULL"} {
        report 0 "scan chain $chain" "scan_in\[$chain\] is missing or unconnected"
        return
    }
    lassign [trace $net visited] kind target flops
    set ok [expr {$kind eq "port" && $target eq "scan_out\[$chain\]" && $flops > 0}]
    report $ok "scan chain $chain" "scan_in\[$chain\] reaches $kind $target through $flops scan flops"
}

proc check_partition_chain {chain visited_name} {
    upvar $visited_name visited
    set number [expr {($chain - 4) / 2}]
    set pin [expr {($chain - 4) % 2}]
    set inst [[ord::get_db_block] findInst u_bank_$number]
    set item "scan chain $chain"
    if {$inst eq "NULL"} {
        report 0 $item "u_bank_$number is missing"
        return
    }
    set net [port_net "scan_in\[$chain\]"]
    set entry [expr {$net eq "NULL" ? {none {} 0} : [trace $net visited]}]
    set expected "u_bank_$number/scan_in\[$pin\]"
    if {[lrange $entry 0 1] ne [list partition $expected]} {
        report 0 $item "scan_in\[$chain\] reaches [lrange $entry 0 1], not $expected"
        return
    }
    set out [$inst findITerm "scan_out\[$pin\]"]
    set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
    set exit [expr {$net eq "NULL" ? {none {} 0} : [trace $net visited]}]
    if {[lrange $exit 0 1] ne [list port "scan_out\[$chain\]"]} {
        report 0 $item "u_bank_$number/scan_out\[$pin\] reaches [lrange $exit 0 1], not scan_out\[$chain\]"
        return
    }
    report 1 $item "through $expected and u_bank_$number/scan_out\[$pin\]"
}

proc check_all_flops_chained {visited_name} {
    upvar $visited_name visited
    set total 0
    set missing {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_scan_flop $inst]} continue
        incr total
        if {![info exists visited([$inst getName])]} {
            lappend missing [$inst getName]
        }
    }
    report [expr {$total > 0 && ![llength $missing]}] "scan flops chained" \
        "[expr {$total - [llength $missing]}] of $total[expr {[llength $missing] ? ", first left out [lindex $missing 0]" : ""}]"
}

# PARTITION
if {$level eq "tlb_bank" && [catch {
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {$core_area > 0 ? $used / $core_area : 0}]
    lassign $utilization_range low high
    report [inside $utilization $low $high] utilization \
        [format "%.1f%% of a %.1f um2 core, target %.0f%% to %.0f%%" [expr {100 * $utilization}] $core_area \
            [expr {100 * $low}] [expr {100 * $high}]]

    set srams [macros_of fakeram7_64x256]
    report [expr {[llength $srams] == 8}] "SRAM count" "[llength $srams] of 8"

    set missing {}
    foreach sram $srams {
        set reason [keep_out_missing $sram]
        if {$reason ne ""} {
            lappend missing "[$sram getName]: $reason"
        }
    }
    report [expr {[llength $srams] && ![llength $missing]}] "SRAM keep-outs" \
        [expr {[llength $missing] ? [lindex $missing 0] : "[llength $srams] SRAMs with halos or clear rows"}]

    # Each row of four must read MY R0 MY R0 from the west, so that each pair faces its logic channel.
    set rows {}
    foreach sram $srams {
        lassign [box_of $sram] x0 y0
        dict lappend rows [format %.2f $y0] [list $x0 [$sram getOrient] [$sram getName]]
    }
    set orders {}
    set ok [expr {[dict size $rows] == 2}]
    dict for {y members} $rows {
        set order [lmap member [lsort -real -index 0 $members] {lindex $member 1}]
        lappend orders $order
        if {$order ne {MY R0 MY R0}} {
            set ok 0
        }
    }
    report $ok "SRAM orientations" "rows read [join $orders {, }], expected MY R0 MY R0 in two rows"

    set places [pin_places]
    set centre [expr {($die_x0 + $die_x1) / 2}]
    set low [expr {$centre - $bank_pin_span / 2}]
    set high [expr {$centre + $bank_pin_span / 2}]
    check_pins "pin side" $places {*} south $low $high
    set wrong {}
    dict for {name place} $places {
        if {[lindex $place 1] ne {M5}} {
            lappend wrong $name
        }
    }
    report [expr {![llength $wrong]}] "pin layer" \
        [expr {[llength $wrong] ? "[llength $wrong] ports off M5, first [lindex $wrong 0]" : "every signal port on M5"}]
    check_pins "clock pin" $places clk south [expr {$centre - $clock_pin_offset}] [expr {$centre + $clock_pin_offset}]

    array set visited {}
    for {set chain 0} {$chain < $bank_chains} {incr chain} {
        check_chain $chain visited
    }
    check_all_flops_chained visited
} message]} {
    report 0 partition "check stopped: $message"
}

# TOP
if {$level eq "fleabane_tlb" && [catch {
    set banks [macros_of tlb_bank]
    report [expr {[llength $banks] == 8}] "partition count" "[llength $banks] of 8"

    # Pair k stands in column k from the west: bank 2k north in R0 and bank 2k+1 south in MX.
    set north {}
    set south {}
    set wrong {}
    set die_middle [expr {($die_y0 + $die_y1) / 2}]
    foreach inst $banks {
        lassign [box_of $inst] x0 y0 x1 y1
        set name [$inst getName]
        if {![regexp {^u_bank_([0-7])$} $name -> number]} {
            lappend wrong "$name is not named u_bank_N"
            continue
        }
        set is_north [expr {$y0 > $die_middle}]
        set expected [expr {$number % 2 ? "MX" : "R0"}]
        if {$is_north == $number % 2} {
            lappend wrong "$name is [expr {$is_north ? "north" : "south"}]"
        }
        if {[$inst getOrient] ne $expected} {
            lappend wrong "$name is [$inst getOrient], not $expected"
        }
        if {$is_north} {
            lappend north [list $x0 $y0 $x1 $y1 $number]
        } else {
            lappend south [list $x0 $y0 $x1 $y1 $number]
        }
    }
    report [expr {[llength $banks] == 8 && ![llength $wrong]}] "partition orientations" \
        [expr {[llength $wrong] ? [join $wrong {, }] : "even banks north in R0, odd banks south in MX"}]

    set north [lsort -real -index 0 $north]
    set south [lsort -real -index 0 $south]
    set pairs_ok [expr {[llength $north] == 4 && [llength $south] == 4}]
    for {set column 0} {$pairs_ok && $column < 4} {incr column} {
        set upper [lindex $north $column]
        set lower [lindex $south $column]
        if {[lindex $upper 4] != 2 * $column || [lindex $lower 4] != 2 * $column + 1 ||
                abs([lindex $upper 0] - [lindex $lower 0]) > 1e-6} {
            set pairs_ok 0
        }
    }
    report $pairs_ok "partition pairs" "column k holds u_bank_2k over u_bank_2k+1"

    set gaps {}
    set ok [expr {[llength $north] == 4 && [llength $south] == 4}]
    foreach row [list $north $south] {
        for {set i 1} {$i < [llength $row]} {incr i} {
            set gap [expr {[lindex $row $i 0] - [lindex $row [expr {$i - 1}] 2]}]
            lappend gaps [format %.3f $gap]
            if {$gap <= 0 || $gap > $channel_limit + 1e-6} {
                set ok 0
            }
        }
    }
    report $ok channels "gaps [join $gaps { }] um, at most $channel_limit"

    set missing {}
    foreach inst $banks {
        set reason [keep_out_missing $inst]
        if {$reason ne ""} {
            lappend missing "[$inst getName]: $reason"
        }
    }
    report [expr {[llength $banks] && ![llength $missing]}] "partition keep-outs" \
        [expr {[llength $missing] ? [lindex $missing 0] : "[llength $banks] partitions with halos or clear rows"}]

    # Every signal pin of every copy, mirrored or not, must stand on one of the top's M5 tracks.
    set layer [[ord::get_db_tech] findLayer M5]
    set grid [$block findTrackGrid $layer]
    set off {}
    set count 0
    if {$grid ne "NULL"} {
        set tracks {}
        foreach x [$grid getGridX] {
            dict set tracks $x 1
        }
        foreach inst $banks {
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                incr count
                set box [$iterm getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                if {![dict exists $tracks $x]} {
                    lappend off "[$inst getName]/[[$iterm getMTerm] getName] at [format %.3f [um $x]]"
                }
            }
        }
    }
    report [expr {$count > 0 && ![llength $off]}] "partition pins on track" \
        [expr {$grid eq "NULL" ? "no M5 tracks in the layout" : [llength $off] ? "[llength $off] of $count off the M5 tracks, first [lindex $off 0]" : "$count pins on the M5 tracks"}]

    if {[llength $north] == 4 && [llength $south] == 4} {
        set spine_y0 [tcl::mathfunc::max {*}[lmap box $south {lindex $box 3}]]
        set spine_y1 [tcl::mathfunc::min {*}[lmap box $north {lindex $box 1}]]
        set centre_x0 [lindex $north 1 0]
        set centre_x1 [lindex $north 2 2]
        set channel_x0 [lindex $north 1 2]
        set channel_x1 [lindex $north 2 0]
        set places [pin_places]
        check_pins "load-store pins" $places {ls0_* ls1_*} north $centre_x0 $centre_x1
        check_pins "fetch pins" $places {if_*} west $spine_y0 $spine_y1
        check_pins "walker pins" $places {wk_*} south $centre_x0 $centre_x1
        check_pins "command, reset and scan pins" $places {cmd_* rst_n scan_*} south $centre_x0 $centre_x1
        check_pins "clock pin" $places clk north $channel_x0 $channel_x1
    } else {
        report 0 "pin sides" "the partitions do not form two rows of four"
    }

    array set visited {}
    for {set chain 0} {$chain < $top_chains} {incr chain} {
        check_chain $chain visited
    }
    for {set chain $top_chains} {$chain < $top_chains_total} {incr chain} {
        check_partition_chain $chain visited
    }
    check_all_flops_chained visited
} message]} {
    report 0 top "check stopped: $message"
}

# SPARE CELLS
# A setting is evaluated from its own set command alone, because the settings files also read
# libraries and need the flow's environment.
proc setting_of {files name} {
    foreach file $files {
        set channel [open $file]
        set lines [split [read $channel] \n]
        close $channel
        for {set i 0} {$i < [llength $lines]} {incr i} {
            if {![regexp "^\\s*set\\s+$name\\s" [lindex $lines $i]]} continue
            set command [lindex $lines $i]
            while {![info complete $command] && $i < [llength $lines] - 1} {
                incr i
                append command \n [lindex $lines $i]
            }
            set child [interp create -safe]
            set failed [catch {interp eval $child $command} value]
            interp delete $child
            if {$failed} {
                error "$file: $name: $value"
            }
            return [list 1 $value]
        }
    }
    return {0 {}}
}

proc is_register {master} {
    regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# The instance that alone drives a net without ports, or {} for any other net.
proc driver_of {net} {
    if {[llength [$net getBTerms]]} {
        return {}
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    expr {[llength $drivers] == 1 ? [lindex $drivers 0] : {}}
}

# The port that a clock net comes from, through up to 64 repeaters and clock gates in a row (the
# tree's buffers, inverters and delay cells, and a gate's CLK pin), or {} where it starts at any
# other cell, at no driver or at more than one. Before the tree a spare flop's clock net is the
# port's own net; after it, a leaf net of the tree.
proc clock_root {net} {
    for {set step 0} {$step <= 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return {}
        }
        if {[is_repeater $driver]} {
            set inputs {}
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] != 1} {
                return {}
            }
            set net [[lindex $inputs 0] getNet]
        } elseif {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return {}
        }
    }
    return {}
}

# A unit is its registers, matched by name, and the logic gates of their fan-in cones up to other
# registers, macros, partitions and ports. Buffers and ties are crossed but not counted, and clock
# pins are not followed.
proc unit_cells {registers patterns} {
    set cells {}
    foreach inst $registers {
        foreach pattern $patterns {
            if {[regexp $pattern [$inst getName]]} {
                lappend cells $inst
                break
            }
        }
    }
    set queue $cells
    array set seen {}
    for {set next 0} {$next < [llength $queue]} {incr next} {
        foreach iterm [[lindex $queue $next] getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach source [$net getITerms] {
                if {![$source isOutputSignal]} continue
                set driver [$source getInst]
                set master [$driver getMaster]
                if {[$master isBlock] || [is_register $master] || [info exists seen([$driver getName])]} continue
                set seen([$driver getName]) 1
                lappend queue $driver
                if {![regexp {^(BUF|HB|TIE)} [$master getName]]} {
                    lappend cells $driver
                }
            }
        }
    }
    return $cells
}

proc faults {wrong} {
    set count [llength $wrong]
    return "$count [expr {$count == 1 ? "fault" : "faults"}], first [lindex $wrong 0]"
}

proc is_tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^spare_[0-9]{2}_tie_[0-9]+$} [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

proc has_source {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return 1
        }
    }
    return 0
}

proc data_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# A spare is in use when one of its data inputs is off the spare ties or its output has a load.
proc in_use {inst} {
    foreach iterm [data_inputs $inst] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![is_tie_net $net]} {
            return 1
        }
    }
    set net [output_net $inst]
    expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}

# USED SPARES
# A metal fix lists the spares that it took, one row each. The position and distance are kept for
# the reader and only checked to be numbers.
set spare_list_header spare,master,gate,x_um,y_um,distance_um

proc read_spare_list {path} {
    global spare_list_header
    if {![file isfile $path] || [catch {open $path} channel]} {
        error "cannot read $path"
    }
    set lines [split [read $channel] \n]
    close $channel
    if {[string trim [join $lines ""]] eq ""} {
        error "$path is empty"
    }
    if {[string trimright [lindex $lines 0] \r] ne $spare_list_header} {
        error "$path:1: the header is not $spare_list_header"
    }
    set listed {}
    for {set number 2} {$number <= [llength $lines]} {incr number} {
        set line [string trimright [lindex $lines [expr {$number - 1}]] \r]
        if {[string trim $line] eq ""} continue
        set fields [split $line ,]
        lassign $fields spare master gate x y distance
        if {[llength $fields] != 6 || $spare eq "" || $master eq "" || $gate eq "" ||
                ![string is double -strict $x] || ![string is double -strict $y] || ![string is double -strict $distance]} {
            error "$path:$number: cannot parse '$line'"
        }
        if {[dict exists $listed $spare]} {
            error "$path:$number: $spare is listed twice"
        }
        dict set listed $spare $master
    }
    if {![dict size $listed]} {
        error "$path lists no spare"
    }
    return $listed
}

set list_given [expr {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""}]
set list_error {}
set spares_listed {}
if {$list_given && [catch {read_spare_list $::env(CHECK_SPARES_USED)} spares_listed]} {
    set list_error $spares_listed
    set spares_listed {}
}
array set used_listed {}
foreach name [dict keys $spares_listed] {
    set used_listed($name) 1
}

if {[catch {
    # Spare gates and flops by cluster, and the cluster's ties
    set spares {}
    set ties {}
    set unnamed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        if {[regexp {^spare_([0-9]{2})_tie_[0-9]+$} $name -> number]} {
            dict lappend ties $number $inst
        } elseif {[regexp {^spare_([0-9]{2})_([A-Za-z0-9]+)_[0-9]+$} $name -> number]} {
            dict lappend spares $number $inst
        } else {
            lappend unnamed $name
        }
    }
    set clusters [lsort -unique [concat [dict keys $spares] [dict keys $ties]]]
    set spare_count [llength [concat {*}[dict values $spares]]]
    set tie_count [llength [concat {*}[dict values $ties]]]
    set orphans {}
    foreach number [dict keys $ties] {
        if {![dict exists $spares $number]} {
            lappend orphans $number
        }
    }
    if {![llength $clusters]} {
        report 0 "spare clusters" "no spare cells in the layout"
    } elseif {[llength $unnamed] || [llength $orphans]} {
        report 0 "spare clusters" [expr {[llength $unnamed] ? "[llength $unnamed] named off the convention, first [lindex $unnamed 0]" :
            "ties of cluster [lindex $orphans 0] without spare cells"}]
    } else {
        report 1 "spare clusters" "[llength $clusters] clusters, $spare_count spare cells and $tie_count ties"
    }

    # Mix
    set wrong {}
    foreach number $clusters {
        set counts {}
        foreach inst [expr {[dict exists $spares $number] ? [dict get $spares $number] : {}}] {
            regexp {^spare_[0-9]{2}_([A-Za-z0-9]+)_[0-9]+$} [$inst getName] -> kind
            dict incr counts $kind
            if {[[$inst getMaster] getName] ne "$kind$spare_suffix"} {
                lappend wrong "[$inst getName] is a [[$inst getMaster] getName]"
            }
        }
        foreach {kind count} $spare_mix {
            set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            if {$found != $count} {
                lappend wrong "cluster $number holds $found $kind, not $count"
            }
            dict unset counts $kind
        }
        dict for {kind found} $counts {
            lappend wrong "cluster $number holds $found $kind, which the mix lacks"
        }
        foreach tie [expr {[dict exists $ties $number] ? [dict get $ties $number] : {}}] {
            if {[[$tie getMaster] getName] ne $spare_tie} {
                lappend wrong "[$tie getName] is a [[$tie getMaster] getName], not $spare_tie"
            }
        }
    }
    set per_cluster [tcl::mathop::+ {*}[dict values $spare_mix]]
    report [expr {[llength $clusters] && ![llength $wrong]}] "spare mix" \
        [expr {![llength $clusters] ? "no spare cluster" : [llength $wrong] ? "[faults $wrong]" :
            "[llength $clusters] clusters of $per_cluster cells each"}]

    # Ties
    # A tie may be left with no net once a fix has taken every spare that it fed.
    set wrong {}
    set inputs 0
    set apart 0
    array set fixed_clusters {}
    dict for {number members} $spares {
        foreach inst $members {
            if {[info exists used_listed([$inst getName])]} {
                incr apart
                set fixed_clusters($number) 1
                continue
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
                incr inputs
                set pin "[$inst getName]/[[$iterm getMTerm] getName]"
                set net [$iterm getNet]
                set driver [expr {$net eq "NULL" ? {} : [driver_of $net]}]
                if {$driver eq "" || ![regexp "^spare_${number}_tie_\[0-9\]+$" [$driver getName]]} {
                    lappend wrong "$pin is on [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}], not on a tie of cluster $number"
                }
            }
        }
    }
    set most 0
    dict for {number members} $ties {
        foreach tie $members {
            set net [output_net $tie]
            if {$net eq "NULL"} {
                if {![info exists fixed_clusters($number)]} {
                    lappend wrong "[$tie getName] drives no net"
                }
                continue
            }
            if {[$net getName] ne [regsub {_tie_} [$tie getName] {_low_}]} {
                lappend wrong "[$tie getName] drives net [$net getName]"
            }
            if {[llength [$net getBTerms]]} {
                lappend wrong "[$tie getName] drives a port"
            }
            set loads 0
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {$load eq $tie} continue
                incr loads
                if {![regexp "^spare_${number}_" [$load getName]] || [dict exists $ties $number] &&
                        $load in [dict get $ties $number]} {
                    lappend wrong "[$tie getName] drives [$load getName]/[[$iterm getMTerm] getName]"
                }
            }
            set most [expr {max($most, $loads)}]
            if {$loads > $spare_tie_loads} {
                lappend wrong "[$tie getName] drives $loads pins, more than $spare_tie_loads"
            }
        }
    }
    report [expr {[llength $clusters] && ![llength $wrong]}] "spare ties" \
        [expr {![llength $clusters] ? "no spare cluster" : [llength $wrong] ? "[faults $wrong]" :
            "$inputs inputs on $tie_count ties of their own clusters, at most $most loads each[expr {$apart ? ", $apart used spares apart" : ""}]"}]

    # Outputs
    set wrong {}
    set outputs 0
    dict for {number members} $spares {
        foreach inst $members {
            if {[info exists used_listed([$inst getName])]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                incr outputs
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                if {$others} {
                    lappend wrong "[$inst getName]/[[$iterm getMTerm] getName] shares net [$net getName] with $others [expr {$others == 1 ? "pin" : "pins"}]"
                }
            }
        }
    }
    report [expr {$outputs && ![llength $wrong]}] "spare outputs" \
        [expr {!$outputs ? "no spare outputs" : [llength $wrong] ? "[llength $wrong] connected, first [lindex $wrong 0]" :
            "$outputs outputs open[expr {$apart ? ", $apart used spares apart" : ""}]"}]

    # Flops
    # A scan net is one on a scan or scan-enable pin of a cell, on a partition's scan pin or on a scan port.
    # A used flop may take its data from a register whose output also feeds the next scan input, so
    # its data input is held off the other scan nets only.
    array set scan_nets {}
    array set shift_nets {}
    foreach inst [$block getInsts] {
        set is_block [[$inst getMaster] isBlock]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$is_block ? [string match scan* $pin] : $pin in {SI SE}} {
                set net [$iterm getNet]
                if {$net ne "NULL"} {
                    set scan_nets([$net getName]) 1
                    if {$pin ne "SI"} {
                        set shift_nets([$net getName]) 1
                    }
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[string match scan* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            set scan_nets([[$bterm getNet] getName]) 1
            set shift_nets([[$bterm getNet] getName]) 1
        }
    }
    set wrong {}
    set flops 0
    set used_flops 0
    dict for {number members} $spares {
        foreach inst $members {
            set master [$inst getMaster]
            if {![$master isSequential]} continue
            incr flops
            set is_used [info exists used_listed([$inst getName])]
            incr used_flops $is_used
            if {[is_scan_flop $inst]} {
                lappend wrong "[$inst getName] is a scan flop"
            }
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
                if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [clock_root $net] ne $spare_clock} {
                    lappend wrong "[$inst getName]/$pin is on [expr {$net_name eq "" ? "no net" : "net $net_name"}], not on $spare_clock or its tree"
                }
                set is_data [expr {$is_used && [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"}]
                set held [expr {$is_data ? "shift_nets" : "scan_nets"}]
                if {$net_name ne "" && [info exists ${held}($net_name)]} {
                    lappend wrong "[$inst getName]/$pin is on scan net $net_name"
                }
            }
        }
    }
    report [expr {$flops && ![llength $wrong]}] "spare flops" \
        [expr {!$flops ? "no spare flops" : [llength $wrong] ? "[faults $wrong]" :
            "$flops flops[expr {$used_flops ? " ($used_flops used)" : ""}] clocked from $spare_clock or its tree, none a scan flop or on a scan net"}]

    # Used spares
    # Without a list every spare must be free. With one, the spares in use must be exactly those listed.
    set used {}
    dict for {number members} $spares {
        foreach inst $members {
            if {[in_use $inst]} {
                dict lappend used $number [$inst getName]
            }
        }
    }
    set used_names [concat {*}[dict values $used]]
    set used_count [llength $used_names]
    if {$list_error ne ""} {
        report 0 "spares used" $list_error
    } elseif {!$list_given} {
        report [expr {!$used_count}] "spares used" [expr {$used_count ?
            "$used_count in use without a list of used spares, first [lindex $used_names 0]" : "none in use and none listed"}]
    } else {
        set wrong {}
        dict for {name master} $spares_listed {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend wrong "$name is not in the layout"
                continue
            }
            if {![regexp {^spare_[0-9]{2}_([A-Za-z0-9]+)_[0-9]+$} $name -> kind] || $kind eq "tie"} {
                lappend wrong "$name is not a spare gate or flop"
                continue
            }
            if {[[$inst getMaster] getName] ne $master} {
                lappend wrong "$name is a [[$inst getMaster] getName], listed as $master"
            }
            foreach iterm [data_inputs $inst] {
                set pin "$name/[[$iterm getMTerm] getName]"
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    lappend wrong "$pin is on no net"
                } elseif {[is_tie_net $net]} {
                    lappend wrong "$pin is still on tie net [$net getName]"
                } elseif {![has_source $net]} {
                    lappend wrong "$pin is on net [$net getName], which has no driver"
                }
            }
            set net [output_net $inst]
            if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                lappend wrong "$name drives no load"
            }
        }
        foreach name $used_names {
            if {![dict exists $spares_listed $name]} {
                lappend wrong "$name is in use but not listed"
            }
        }
        set summary "$used_count in use, [dict size $spares_listed] listed"
        report [expr {$used_count == [dict size $spares_listed] && ![llength $wrong]}] "spares used" \
            [expr {[llength $wrong] ? "$summary, [faults $wrong]" : "$summary, each on driven nets and with a load"}]
        set counts [lmap number [lsort [dict keys $used]] {
            format "%d of %d in cluster %s" [llength [dict get $used $number]] [llength [dict get $spares $number]] $number
        }]
        report [expr {$used_count > 0}] "spares used by cluster" [expr {$used_count ? [join $counts ", "] : "no spare in use"}]
    }

    # Distance
    # The farthest spare of a cluster from a point is found from the cluster's extremes of x + y,
    # x - y, -x + y and -x - y. Ties do not count as spares.
    set extremes {}
    dict for {number members} $spares {
        set extreme {-inf -inf -inf -inf}
        foreach inst $members {
            lassign [centre_of $inst] x y
            set extreme [lmap value $extreme sum [list [expr {$x + $y}] [expr {$x - $y}] [expr {$y - $x}] [expr {-$x - $y}]] {
                expr {max($value, $sum)}
            }]
        }
        dict set extremes $number $extreme
    }
    lassign [setting_of $::env(CHECK_SETTINGS) spare_units] found units
    if {!$found || ![llength $units] || [llength $units] % 2} {
        report 0 "spare units" "no spare_units dict in $::env(CHECK_SETTINGS)"
    } else {
        set registers {}
        foreach inst [$block getInsts] {
            if {[is_register [$inst getMaster]]} {
                lappend registers $inst
            }
        }
        dict for {unit patterns} $units {
            set item "spare distance $unit"
            set cells [unit_cells $registers $patterns]
            if {![llength $cells]} {
                report 0 $item "no register matches $patterns"
                continue
            }
            if {![dict size $extremes]} {
                report 0 $item "[llength $cells] cells and no spare cluster"
                continue
            }
            set worst -1
            foreach inst $cells {
                lassign [centre_of $inst] x y
                set nearest inf
                dict for {number extreme} $extremes {
                    lassign $extreme plus_plus plus_minus minus_plus minus_minus
                    set reach [expr {max($plus_plus - $x - $y, $plus_minus - $x + $y, $minus_plus + $x - $y, $minus_minus + $x + $y)}]
                    if {$reach < $nearest} {
                        set nearest $reach
                        set cluster $number
                    }
                }
                if {$nearest > $worst} {
                    set worst $nearest
                    set worst_cell [$inst getName]
                    set worst_cluster $cluster
                }
            }
            set worst [um $worst]
            report [expr {$worst <= $spare_distance + 1e-6}] $item [format "%d cells, worst %s at %.2f um from cluster %s, limit %.1f um" \
                [llength $cells] $worst_cell $worst $worst_cluster $spare_distance]
        }
    }
} message]} {
    report 0 spares "check stopped: $message"
}

finish

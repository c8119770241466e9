# SPARE CELLS
# Clusters of unconnected gates and flops for a later metal-only change. A named unit is its
# registers, found by name, with the logic of their fan-in cones. Clusters are placed so that
# every cell of every unit has one within spare_reach, and the cluster's own spread, checked
# after legalization, takes the rest of the specification's distance.

# The mix and distance are the specification's (section Spare cells). Clusters are centred within
# spare_reach of every unit cell, and the cluster's spread after legalization takes the rest of
# spare_distance. The library has no multiplexer, so AO22 with an inverter on the select serves.
set spare_mix {
    INVx1_ASAP7_75t_R 24 NAND2x1_ASAP7_75t_R 20 NOR2x1_ASAP7_75t_R 20 AOI21x1_ASAP7_75t_R 16
    AOI22x1_ASAP7_75t_R 16 XOR2x1_ASAP7_75t_R 8 AO22x1_ASAP7_75t_R 16 BUFx2_ASAP7_75t_R 12
    BUFx4_ASAP7_75t_R 12 DFFHQNx1_ASAP7_75t_R 6
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_tie_fanout 16
set spare_cluster_width 14.0
set spare_distance 60.0
set spare_reach 50.0

proc spare_is_register {master} {
    regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]
}

proc spare_is_buffer {master} {
    regexp {^(BUF|HB)} [$master getName]
}

# Registers whose names match one of the patterns, and the logic gates in their fan-in cones up
# to other registers, macros, partitions and ports. Buffers are passed through but not counted,
# since repair places them along the long wires.
proc spare_unit_cells {block patterns} {
    set cells {}
    set queue {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![spare_is_register $master]} continue
        foreach pattern $patterns {
            if {[regexp $pattern [$inst getName]]} {
                lappend cells $inst
                lappend queue $inst
                break
            }
        }
    }
    array set seen {}
    while {[llength $queue]} {
        set inst [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach source [$net getITerms] {
                if {![$source isOutputSignal]} continue
                set driver [$source getInst]
                set master [$driver getMaster]
                if {[$master isBlock] || [spare_is_register $master] || [info exists seen([$driver getName])]} continue
                set seen([$driver getName]) 1
                lappend queue $driver
                if {![spare_is_buffer $master] && ![regexp {^TIE} [$master getName]]} {
                    lappend cells $driver
                }
            }
        }
    }
    return $cells
}

proc spare_centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Greedy cover in Manhattan distance: the leftmost point not yet covered opens a cluster at the
# point nearest the mean of the uncovered points within reach of it, so that the cluster stands
# on a placed cell of the unit and not on a macro.
proc spare_cover {points reach} {
    set uncovered [lsort -integer -index 0 $points]
    set centres {}
    while {[llength $uncovered]} {
        lassign [lindex $uncovered 0] first_x first_y
        set near {}
        set sum_x 0.0
        set sum_y 0.0
        foreach point $uncovered {
            lassign $point x y
            if {abs($x - $first_x) + abs($y - $first_y) <= $reach} {
                lappend near $point
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
        }
        set mean_x [expr {$sum_x / [llength $near]}]
        set mean_y [expr {$sum_y / [llength $near]}]
        set best {}
        set best_distance inf
        foreach point $near {
            lassign $point x y
            set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
            if {$distance < $best_distance && abs($x - $first_x) + abs($y - $first_y) <= $reach / 2.0} {
                set best $point
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            set best [list $first_x $first_y]
        }
        lassign $best centre_x centre_y
        lappend centres $best
        set uncovered [lmap point $uncovered {
            lassign $point x y
            if {abs($x - $centre_x) + abs($y - $centre_y) <= $reach} continue
            set point
        }]
    }
    return $centres
}

# One cluster: the gates and flops of spare_mix in a block of rows around the centre, their inputs
# on tie-low cells of at most spare_tie_fanout loads each, and the flops' clocks on clock_net.
proc spare_cluster {block number centre clock_net} {
    global spare_mix spare_tie_cell spare_tie_fanout spare_cluster_width
    set db [ord::get_db]
    set units [$block getDefUnits]
    lassign $centre centre_x centre_y
    set row_height [expr {int(0.27 * $units)}]
    set width_limit [expr {int($spare_cluster_width * $units)}]
    set prefix [format "spare_%02d" $number]
    set cells {}
    set offset 0
    set row 0
    foreach {kind count} $spare_mix {
        set master [$db findMaster $kind]
        for {set index 0} {$index < $count} {incr index} {
            set name [format "%s_%s_%d" $prefix [lindex [split $kind _] 0] $index]
            set inst [odb::dbInst_create $block $master $name]
            if {$offset + [$master getWidth] > $width_limit} {
                set offset 0
                incr row
            }
            set x [expr {$centre_x - $width_limit / 2 + $offset}]
            set y [expr {$centre_y + (($row % 2) ? -1 : 1) * (($row + 1) / 2) * $row_height}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set offset [expr {$offset + [$master getWidth]}]
            lappend cells $inst
        }
    }

    set tie_master [$db findMaster $spare_tie_cell]
    set ties 0
    set loads $spare_tie_fanout
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] eq "CLOCK"} {
                $iterm connect $clock_net
                continue
            }
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
            if {$loads == $spare_tie_fanout} {
                set tie [odb::dbInst_create $block $tie_master [format "%s_tie_%d" $prefix $ties]]
                $tie setLocation [expr {$centre_x + $width_limit / 2}] [expr {$centre_y + ($ties % 4) * $row_height}]
                $tie setPlacementStatus PLACED
                set tie_net [odb::dbNet_create $block [format "%s_low_%d" $prefix $ties]]
                foreach tie_iterm [$tie getITerms] {
                    if {[$tie_iterm isOutputSignal]} {
                        $tie_iterm connect $tie_net
                    }
                }
                incr ties
                set loads 0
            }
            $iterm connect $tie_net
            incr loads
        }
    }
    return [expr {[llength $cells] + $ties}]
}

# Places the clusters of every unit in spare_units and writes their table to report.
proc insert_spares {block clock_net report} {
    global spare_units spare_reach
    set units [$block getDefUnits]
    set points {}
    set table {}
    foreach {unit patterns} $spare_units {
        set cells [spare_unit_cells $block $patterns]
        if {![llength $cells]} {
            error "spare unit $unit: no cells match $patterns"
        }
        puts [format "spare unit %-24s %6d cells" $unit [llength $cells]]
        foreach inst $cells {
            lappend points [spare_centre_of $inst]
        }
    }
    set centres [spare_cover $points [expr {int($spare_reach * $units)}]]
    set channel [open $report w]
    puts $channel "cluster,x_um,y_um,cells"
    set total 0
    set number 0
    foreach centre $centres {
        set count [spare_cluster $block $number $centre $clock_net]
        lassign $centre x y
        puts $channel [format "%02d,%.2f,%.2f,%d" $number [expr {double($x) / $units}] [expr {double($y) / $units}] $count]
        incr total $count
        incr number
    }
    close $channel
    puts "spares: [llength $centres] clusters, $total cells"

    # Supplies are connected before dont_touch, which also bars the power pins. Flops stay free,
    # since the tree builder cannot take a dont_touch sink.
    global_connect
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && ![spare_is_register [$inst getMaster]]} {
            $inst setDoNotTouch 1
        }
    }
}

source [file dirname [info script]]/setup.tcl
source tools/pnr_hooks.tcl
source [file dirname [info script]]/../common/latency.tcl
source [file dirname [info script]]/../common/scan.tcl

read_db $build/3_place.odb
read_sdc constraints/fleabane_tlb_func.sdc
set_routing_layers -signal $routing_layers -clock $clock_route_layers
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDefUnits])}
}
proc centre_of {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc input_pin {cell} {
    get_full_name [get_pins -of_objects [get_cells $cell] -filter "direction == input"]
}
proc output_net {cell} {
    get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells $cell] -filter "direction == output"]]
}

# GEOMETRY
# The spine's centre line lies midway between the north partitions' lower edges and the south
# partitions' upper edges. Each pair's station tap stands on it at the x of the pair's clock pins.
lassign [centre_of [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] port_x port_y
set north_edge 1e9
set south_edge -1e9
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tlb_bank"} continue
    lappend partitions [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set north_edge [expr {min($north_edge, [microns [$box yMin]])}]
    } else {
        set south_edge [expr {max($south_edge, [microns [$box yMax]])}]
    }
}
set spine_y [expr {($north_edge + $south_edge) / 2}]
foreach name $partitions {
    regexp {^u_bank_([0-7])$} $name -> number
    lassign [centre_of [[[$block findInst $name] findITerm clk] getBBox]] pin_x
    set station_x([expr {$number / 2}]) $pin_x
}
set half_x(west) [expr {($station_x(0) + $station_x(1)) / 2}]
set half_x(east) [expr {($station_x(2) + $station_x(3)) / 2}]

# SINK GROUPS
# A station's tree takes the clock pins of its two partitions and the station's own registers,
# which stand in front of those pins, and the tree builder balances them against each other by the
# latency in the partitions' timing views. Every other register and clock gate of the top goes to
# the centre tree, so that the paths between the centre units share their clock down to its leaf
# level and lose little to derating, though the placer spreads some units along the spine.
foreach group {0 1 2 3 logic} {
    set sinks($group) {}
}
foreach pin [[$block findNet clk] getITerms] {
    set inst [$pin getInst]
    set pin_name [$inst getName]/[[$pin getMTerm] getName]
    if {[regexp {^u_bank_([0-7])$} [$inst getName] -> number]} {
        lappend partition_pins([expr {$number / 2}]) $pin_name
    } elseif {[regexp {^u_station_([0-3])\.} [$inst getName] -> number]} {
        lappend sinks($number) $pin_name
    } elseif {[string match spare_* [$inst getName]]} {
        # A spare flop joins the station tree whose tap is nearest, or the centre tree.
        lassign [centre_of [$inst getBBox]] spare_x
        set group logic
        set nearest [expr {abs($spare_x - $port_x)}]
        foreach number {0 1 2 3} {
            if {abs($spare_x - $station_x($number)) < $nearest} {
                set group $number
                set nearest [expr {abs($spare_x - $station_x($number))}]
            }
        }
        lappend sinks($group) $pin_name
    } else {
        lappend sinks(logic) $pin_name
    }
}

# UPPER TREE
# Built from the leaves up. The trunk runs from the pin down the centre channel to the spine, and
# an H-tree gives every station tap the same wire and stages: centre, half node, tap. Repeaters
# split every wire into equal pieces, so that cells rather than wires set the delay and the
# branches keep their balance from SS to FF.
proc add_clock_node {role loads x y parent_x parent_y} {
    global clock_cell clock_repeater_spacing tree head
    set tree($role) [get_full_name [insert_buffer -buffer_cell $clock_cell -load_pins $loads \
        -location [list $x $y] -buffer_name clk_$role -net_name clk_$role]]
    set head($role) [input_pin $tree($role)]
    set length [expr {abs($x - $parent_x) + abs($y - $parent_y)}]
    set pieces [expr {max(1, int(ceil($length / $clock_repeater_spacing)))}]
    for {set piece [expr {$pieces - 1}]} {$piece > 0} {incr piece -1} {
        set share [expr {double($piece) / $pieces}]
        set repeater [insert_buffer -buffer_cell $clock_cell -load_pins [list $head($role)] \
            -location [list [expr {$parent_x + $share * ($x - $parent_x)}] [expr {$parent_y + $share * ($y - $parent_y)}]] \
            -buffer_name clk_${role}_repeater -net_name clk_${role}_repeater]
        lappend tree(repeaters) [get_full_name $repeater]
        set head($role) [input_pin $repeater]
    }
}
set tree(repeaters) {}
foreach {side first second} {west 0 1 east 2 3} {
    foreach group [list $first $second] {
        add_clock_node station_$group [concat $partition_pins($group) $sinks($group)] \
            $station_x($group) $spine_y $half_x($side) $spine_y
    }
    add_clock_node half_$side [list $head(station_$first) $head(station_$second)] $half_x($side) $spine_y \
        $port_x $spine_y
}
add_clock_node logic $sinks(logic) [expr {$port_x + 4}] [expr {$spine_y + 4}] $port_x $spine_y
add_clock_node centre [list $head(half_west) $head(half_east) $head(logic)] $port_x $spine_y $port_x $port_y
add_clock_node trunk [list $head(centre)] $port_x [expr {$port_y - 2}] $port_x $port_y
set_dont_touch [get_cells [concat {*}[lmap role [array names tree] {set tree($role)}]]]
detailed_placement

# LEAF TREES
# Trees behind the clock gates are built first, so that the leaf trees above them balance against
# their known delay.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set leaf_nets [lmap group {station_0 station_1 station_2 station_3 logic} {
    output_net $tree($group)
}]
set_wire_rc -clock -layer M6
estimate_parasitics -placement
unset_dont_use [concat $clock_buffers $clock_cell]
clock_tree_synthesis -clk_nets $gated_nets -max_skew $clock_max_skew -root_buf $clock_cell -buf_list $clock_buffers
clock_tree_synthesis -clk_nets $leaf_nets -max_skew $clock_max_skew -root_buf $clock_cell -buf_list $clock_buffers
set_dont_use $slvt_cells
set ::clock_tree_built 1
read_sdc constraints/fleabane_tlb_func.sdc
unset_case_analysis [get_ports scan_en]
detailed_placement
estimate_parasitics -placement

# DELAY MATCHING
# The centre tree has no partition behind it and ends early, and the station trees differ by their
# size. Delay cells ahead of each tap bring every tree's registers to the latest tree's mean arrival.
proc mean_arrival {pins {scene ""}} {
    global corners
    if {$scene eq ""} {
        set scene [lindex $corners 0]
    }
    set total 0.0
    set count 0
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            set total [expr {$total + ($early + $late) / 2}]
            incr count
        }
    }
    if {!$count} {
        error "mean_arrival: no clock arrival at [lindex $pins 0]"
    }
    return [expr {$total / $count}]
}
# The registers of a leaf tree are found by walking down from its root through buffers and gates.
proc registers_below {root} {
    set block [ord::get_db_block]
    set pins {}
    set nets {}
    foreach out [[$block findInst $root] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
        }
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal] && [[$pin getMTerm] getSigType] ne "CLOCK"} continue
            if {[$pin isOutputSignal]} continue
            set inst [$pin getInst]
            set next {}
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [sta::is_clock [sta::find_pin [$inst getName]/[[$out getMTerm] getName]]]} {
                    lappend next [$out getNet]
                }
            }
            if {[llength $next]} {
                lappend nets {*}$next
            } elseif {[[$inst getMaster] getName] ne "tlb_bank"} {
                lappend pins [$inst getName]/[[$pin getMTerm] getName]
            }
        }
    }
    return $pins
}
# Delay cells go ahead of the load pin until the mean arrival at the pins comes nearest the target.
proc add_delay_cells {load_pin location pins arrival target name} {
    global clock_delay_cell
    set added 0
    while {$arrival < $target} {
        set before $arrival
        set cell [insert_buffer -buffer_cell $clock_delay_cell -load_pins [list $load_pin] \
            -location $location -buffer_name $name -net_name $name]
        set_dont_touch $cell
        estimate_parasitics -placement
        set arrival [mean_arrival $pins]
        incr added
        if {$arrival - $target > $target - $before} {
            remove_buffers [list [get_full_name $cell]]
            set arrival $before
            incr added -1
            break
        }
    }
    return [list $added $arrival]
}

# The placement estimate takes the trees' wires shorter than routing does, and by a different share
# in each tree, so each tree's arrival is also read on global routes. The cells are added on the
# placement estimate, aiming at the latest tree's routed arrival less the tree's own difference.
# The stations' operation registers stay out of the means that are matched, so that they keep
# their lead over the partitions (see the clock gates below).
foreach group {0 1 2 3 logic} {
    set root $tree([expr {$group eq "logic" ? "logic" : "station_$group"}])
    set group_pins($group) {}
    foreach pin [registers_below $root] {
        set group_of([lindex [split $pin /] 0]) $group
        if {![regexp {^u_station_[0-9]+\.u_op_} $pin]} {
            lappend group_pins($group) $pin
        }
    }
    set natural($group) [mean_arrival $group_pins($group)]
}

# CLOCK GATES
# The tree builder leaves the clock gates at different depths of their leaf trees, so the
# registers behind one gate can come 100 ps before those behind another of the same tree. Delay
# cells ahead of each early gate bring its registers to the mean arrival of their tree. The step
# of one cell is taken from the first gate that needs one. The stations' operation registers aim
# later by station_op_delay, so that at FF their shortest paths into the partitions still leave
# the partition's minimum input budget.
set gate_step 0.0
set gate_cells 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gate [$inst getName]
    set pins [registers_below $gate]
    if {![llength $pins]} continue
    set group $group_of([lindex [split [lindex $pins 0] /] 0])
    set arrival [mean_arrival $pins]
    set short [expr {$natural($group) - $arrival}]
    if {[regexp {^u_station_[0-9]+\.u_op_} $gate]} {
        set short [expr {$short + $station_op_delay}]
    }
    if {$gate_step == 0.0} {
        if {$short < 10.0} continue
        set cell [insert_buffer -buffer_cell $clock_delay_cell -load_pins [list $gate/CLK] \
            -buffer_name clk_delay_gate -net_name clk_delay_gate]
        set_dont_touch $cell
        estimate_parasitics -placement
        set gate_step [expr {[mean_arrival $pins] - $arrival}]
        set short [expr {$short - $gate_step}]
        incr gate_cells
    }
    for {set count [expr {int(round($short / $gate_step))}]} {$count > 0} {incr count -1} {
        set cell [insert_buffer -buffer_cell $clock_delay_cell -load_pins [list $gate/CLK] \
            -buffer_name clk_delay_gate -net_name clk_delay_gate]
        set_dont_touch $cell
        incr gate_cells
    }
}
detailed_placement
estimate_parasitics -placement
puts [format "clock gates: %d delay cells at %.1f ps each" $gate_cells $gate_step]
foreach group {0 1 2 3 logic} {
    set natural($group) [mean_arrival $group_pins($group)]
}
set banks [lsort -dictionary [concat {*}[lmap group {0 1 2 3} {set partition_pins($group)}]]]
foreach pin $banks {
    set natural($pin) [mean_arrival [list $pin]]
}
set_routing_layers -signal $routing_layers -clock $clock_route_layers
set_global_routing_layer_adjustment $routing_layers $route_adjustment
global_route
estimate_parasitics -global_routing
foreach group {0 1 2 3 logic} {
    set routed($group) [mean_arrival $group_pins($group)]
    puts [format "delay matching: group %s has %d registers at %.1f ps, %.1f ps on global routes" $group \
        [llength $group_pins($group)] $natural($group) $routed($group)]
}
foreach pin $banks {
    set routed($pin) [mean_arrival [list $pin]]
}
set routed_target [tcl::mathfunc::max {*}[lmap group {0 1 2 3 logic} {set routed($group)}] \
    {*}[lmap pin $banks {expr {$routed($pin) + $partition_latency}}]]
estimate_parasitics -placement
foreach group {0 1 2 3 logic} {
    set root $tree([expr {$group eq "logic" ? "logic" : "station_$group"}])
    lassign [centre_of [[$block findInst $root] getBBox]] root_x root_y
    set target [expr {$routed_target - ($routed($group) - $natural($group))}]
    unset_dont_touch [get_cells $root]
    lassign [add_delay_cells [input_pin $root] [list $root_x $root_y] $group_pins($group) $natural($group) \
        $target clk_delay_$group] added arrival
    set_dont_touch [get_cells $root]
    puts [format "delay matching: group %s registers at %.1f ps after %d delay cells" $group $arrival $added]
}

# The tree builder balances a partition's clock pin against the station registers by the insertion
# that the partition's timing view gives, which is not the mean of its registers. Delay cells at each
# partition's clock pin bring its registers, the pin's arrival plus the clock-port latency, to the
# same mean as the top's.
foreach pin $banks {
    lassign [centre_of [[[$block findInst [lindex [split $pin /] 0]] findITerm clk] getBBox]] pin_x pin_y
    set target [expr {$routed_target - $partition_latency - ($routed($pin) - $natural($pin))}]
    lassign [add_delay_cells $pin [list $pin_x $spine_y] [list $pin] [mean_arrival [list $pin]] $target \
        clk_delay_partition] added arrival
    puts [format "delay matching: %s at %.1f ps after %d delay cells" $pin $arrival $added]
}
detailed_placement
estimate_parasitics -placement
foreach role [lsort [array names head]] {
    puts [format "clock tree: %s input at %.1f ps" $role [mean_arrival [list [input_pin $tree($role)]]]]
}
report_clock_sinks clk [lindex $corners 0]

# SCAN CHAINS
restitch_scan_chains_by_clock $scan_chains $scan_outputs
check_scan_chains $scan_chains $scan_outputs scan_en

# BUDGETS AFTER THE TREE
# The port delays now count from the registers' mean arrival. Hold is repaired against no minimum
# input delay, as in shift mode, so that both modes meet it.
read_sdc constraints/fleabane_tlb_func.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [all_inputs -no_clocks]
estimate_parasitics -placement

# REPAIR
set_repair_area_price $repair_area_price

# Setup is repaired with the scan enable held at 0, since its paths are timed at 10 ns in shift
# mode, and hold with it free, so that the shift paths are repaired too.
repair_design
detailed_placement
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $slvt_cells
set_dont_use $barred_cells
repair_failing_setup $setup_margin
set_dont_use $slvt_cells
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin

# LEGALIZE
detailed_placement
check_placement
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
foreach scene $corners {
    puts [format "slack %s: setup %.1f ps, hold %.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    report_clock_sinks clk $scene
    foreach group {0 1 2 3} {
        puts [format "clock groups %s: partitions %d and %d at their pins %.1f ps, station registers %.1f ps" $scene \
            [expr {2 * $group}] [expr {2 * $group + 1}] [mean_arrival $partition_pins($group) $scene] \
            [mean_arrival $group_pins($group) $scene]]
    }
    puts [format "clock groups %s: centre registers %.1f ps" $scene [mean_arrival $group_pins(logic) $scene]]
}

write_db $build/4_cts.odb
write_def $build/4_cts.def

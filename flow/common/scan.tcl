# SCAN FLOPS
# Each plain flop becomes the scan flop of the same drive, with its scan enable on the enable
# port. The scan inputs stay open until the chains are stitched after global placement.
proc swap_scan_flops {pairs enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set masters {}
    foreach {plain scan} $pairs {
        dict set masters ${plain}_ASAP7_75t_R [$db findMaster ${scan}_ASAP7_75t_R]
        dict set masters ${plain}_ASAP7_75t_L [$db findMaster ${scan}_ASAP7_75t_L]
        dict set masters ${plain}_ASAP7_75t_SL [$db findMaster ${scan}_ASAP7_75t_SL]
    }
    # swapMaster refuses masters with more pins, so each flop is made anew under its own name.
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $masters $master]} continue
        set name [$inst getName]
        set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [dict get $masters $master] $name]
        if {$group ne "NULL"} {
            $group addInst $flop
        }
        foreach pin {D CLK QN} net $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $enable
        incr swapped
    }
    puts "swap_scan_flops: $swapped flops swapped"
    return $swapped
}

# CHAINS
# The scan flops are split into one group a chain by x. Each chain climbs the west half of its
# group and comes back down the east half, in bands of band_height, so that it starts and ends
# near the port edge.
proc stitch_scan_chains {inputs outputs {band_height 5.4}} {
    set block [ord::get_db_block]
    set units [$block getDefUnits]
    set band [expr {round($band_height * $units)}]

    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set flops [lsort -integer -index 1 $flops]
    set count [llength $inputs]
    set size [expr {([llength $flops] + $count - 1) / $count}]

    for {set chain 0} {$chain < $count} {incr chain} {
        set group [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        set half [expr {[llength $group] / 2}]
        set order [concat [scan_snake [lrange $group 0 [expr {$half - 1}]] $band increasing] \
                          [scan_snake [lrange $group $half end] $band decreasing]]

        set previous [scan_port_net $block [lindex $inputs $chain]]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
            }
            set previous [$output getNet]
        }
        scan_drive_output $block [lindex $outputs $chain] $previous
        puts "stitch_scan_chains: [lindex $inputs $chain] to [lindex $outputs $chain], [llength $order] flops"
    }
}

# Orders flops band by band, turning at the end of each band.
proc scan_snake {flops band direction} {
    set bands {}
    foreach flop $flops {
        lassign $flop inst x y
        dict lappend bands [expr {$y / $band}] [list $inst $x]
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "decreasing"} {
        set keys [lreverse $keys]
    }
    set order {}
    set east 1
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $bands $key]]
        if {!$east} {
            set row [lreverse $row]
        }
        foreach item $row {
            lappend order [lindex $item 0]
        }
        set east [expr {!$east}]
    }
    return $order
}

proc scan_port_net {block port} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# The RTL ties each scan output low. The tie cell goes, and the port joins the last flop's output.
proc scan_drive_output {block port net} {
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set loads 0
        set drivers {}
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$old getBTerms]] == 0} {
            foreach inst $drivers {
                odb::dbInst_destroy $inst
            }
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

# CHECK
# Walks every chain from its input port through buffers and inverters, and fails unless each
# chain reaches its own output port and together they hold every scan flop exactly once, with
# every scan enable pin fed from the enable port.
proc check_scan_chains {inputs outputs enable_port} {
    set block [ord::get_db_block]
    set flops 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
            incr flops
        }
    }

    set seen {}
    set failures {}
    foreach input $inputs output $outputs {
        set net [[$block findBTerm $input] getNet]
        set length 0
        while 1 {
            if {$net eq "NULL"} {
                lappend failures "$input: chain broken after $length flops"
                break
            }
            lassign [scan_next_sinks $net] scan_inputs ports
            if {[llength $scan_inputs] == 0 && $output in $ports} {
                break
            }
            if {[llength $scan_inputs] != 1} {
                lappend failures "$input: [llength $scan_inputs] scan inputs follow flop $length"
                break
            }
            set flop [[lindex $scan_inputs 0] getInst]
            if {[dict exists $seen [$flop getName]]} {
                lappend failures "$input: [$flop getName] is in two chains or a loop"
                break
            }
            dict set seen [$flop getName] $input
            incr length
            set net [[$flop findITerm QN] getNet]
        }
        puts "check_scan_chains: $input has $length flops"
    }
    if {[dict size $seen] != $flops} {
        lappend failures "[dict size $seen] of $flops scan flops are on a chain"
    }

    lassign [scan_next_sinks [[$block findBTerm $enable_port] getNet] SE] enables ports
    if {[llength $enables] < $flops} {
        lappend failures "$enable_port reaches [llength $enables] scan enable pins of $flops flops"
    }

    if {[llength $failures]} {
        error "check_scan_chains: [join $failures {; }]"
    }
    puts "check_scan_chains: $flops flops on [llength $inputs] chains"
}

# Gives the pins named pin of the flops and the output ports that a net reaches, looking
# through buffers and inverters.
proc scan_next_sinks {net {pin SI}} {
    set sinks {}
    set ports [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq $pin && [[$inst getMaster] findMTerm SI] ne "NULL"} {
            lappend sinks $iterm
        } elseif {[scan_is_buffer [$inst getMaster]]} {
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                    lassign [scan_next_sinks [$term getNet] $pin] more more_ports
                    lappend sinks {*}$more
                    lappend ports {*}$more_ports
                }
            }
        }
    }
    return [list $sinks $ports]
}

# Repair may buffer with any cell of one input and one output, clock inverters among them.
proc scan_is_buffer {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

# CHAINS AFTER THE CLOCK TREE
# Once the tree is built, each chain is stitched again in its own flops, grouped by the net that
# clocks them, so that a link inside a group sees no skew. The groups follow each other along the
# spine by their mean x, which keeps the links between groups short.
proc restitch_scan_chains_by_clock {inputs outputs} {
    set block [ord::get_db_block]
    foreach input $inputs output $outputs {
        set flops [scan_chain_flops $block $input]
        set groups {}
        foreach inst $flops {
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set ranked {}
        dict for {net members} $groups {
            set total 0.0
            foreach inst $members {
                set total [expr {$total + [[$inst getBBox] xMin]}]
            }
            lappend ranked [list [expr {$total / [llength $members]}] [lsort -command scan_compare_places $members]]
        }
        set order {}
        foreach entry [lsort -real -index 0 $ranked] {
            lappend order {*}[lindex $entry 1]
        }

        # The new head takes the old head's scan input net, behind the port's input buffer. The output
        # port keeps its buffers: the chain of buffers is followed back from the port while each net
        # on it has no other load, and the last buffer reached moves to the new tail. A buffer that
        # also drives functional loads stays with the old tail, since moving it would hand those
        # loads another flop's output.
        set previous [[[lindex $flops 0] findITerm SI] getNet]
        set tail_net [[[lindex $flops end] findITerm QN] getNet]
        foreach inst $order {
            set scan_in [$inst findITerm SI]
            $scan_in disconnect
            $scan_in connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        set port [$block findBTerm $output]
        set net [$port getNet]
        set last_input NULL
        for {set depth 0} {$net ne "NULL" && $net ne $tail_net && $depth < 64} {incr depth} {
            set drivers {}
            set loads [llength [$net getBTerms]]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend drivers $iterm
                } else {
                    incr loads
                }
            }
            if {$loads != 1 || [llength $drivers] != 1 || ![scan_is_buffer [[[lindex $drivers 0] getInst] getMaster]]} break
            foreach pin [[[lindex $drivers 0] getInst] getITerms] {
                if {[$pin isInputSignal] && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
                    set last_input $pin
                }
            }
            set net [$last_input getNet]
        }
        if {$last_input ne "NULL"} {
            $last_input disconnect
            $last_input connect $previous
        } else {
            $port disconnect
            $port connect $previous
        }
        puts "restitch_scan_chains_by_clock: $input to $output, [llength $order] flops in [llength $ranked] clock groups"
    }
}

# Gives the flops of one chain in their present order.
proc scan_chain_flops {block input} {
    set flops {}
    set net [[$block findBTerm $input] getNet]
    while 1 {
        lassign [scan_next_sinks $net] scan_inputs
        if {[llength $scan_inputs] != 1} break
        set flop [[lindex $scan_inputs 0] getInst]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    return $flops
}

proc scan_compare_places {first second} {
    lassign [[$first getBBox] xMin] first_x
    lassign [[$second getBBox] xMin] second_x
    if {$first_x != $second_x} {
        return [expr {$first_x < $second_x ? -1 : 1}]
    }
    expr {[[$first getBBox] yMin] - [[$second getBBox] yMin]}
}

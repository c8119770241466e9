source [file dirname [info script]]/setup.tcl

read_db $::env(ECO_START)/final.odb
source $build/plan.tcl
set block [ord::get_db_block]

# FREE SPARES
# A spare is free while every input but a clock is on a tie net of its cluster and its output is open.
proc spare_is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} { return 0 }
        } elseif {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
            if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} { return 0 }
        }
    }
    return 1
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set free [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match spare_*_tie_* [$inst getName]]} continue
    if {[spare_is_free $inst]} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}
puts "eco: free spares [dict map {master insts} $free {llength $insts}]"

# PATCH NETS
# A port of the patch is an existing net, the new net of an output, or left alone (the clock, which
# the spare flop already has). Each other net of the patch is new.
set dbu [$block getDbUnitsPerMicron]
set patch_net [dict create]
foreach {port net} $eco_bound_nets {
    dict set patch_net $port [expr {$net eq "" ? "" : [$block findNet $net]}]
}
proc patch_net_of {name} {
    global patch_net block
    if {![dict exists $patch_net $name]} {
        set net [odb::dbNet_create $block eco_[string trim $name _]]
        dict set patch_net $name $net
    }
    dict get $patch_net $name
}

# Fixed points of each patch net, the two legs of the specification's distance: the driver of a net
# that the patch reads, and each pin that an output of the patch takes over.
set anchors [dict create]
foreach {port net} $eco_bound_nets {
    if {$net eq ""} continue
    foreach iterm [[$block findNet $net] getITerms] {
        if {[$iterm isOutputSignal]} { dict lappend anchors $port [centre [$iterm getInst]] }
    }
}
foreach move $eco_moves {
    lassign $move cell pin old port
    dict lappend anchors $port [centre [$block findInst $cell]]
}

# BINDING
# A gate that reads or drives nets of the routed top is bound to the free spare of its type nearest
# the mean of those nets' fixed points, since its wires there are the legs of the specification's
# distance. A gate between other gates of the patch (the flop here) is bound by their places, once
# they have them, and again until none moves.
set limit [expr {round($eco_spare_distance * $dbu)}]
set place [dict create]

proc gate_points {gate} {
    global anchors place eco_gates
    lassign $gate name master pins
    set points {}
    foreach {pin net} $pins {
        if {[dict exists $anchors $net]} { lappend points {*}[dict get $anchors $net] }
    }
    if {[llength $points]} { return $points }
    foreach {pin net} $pins {
        foreach other $eco_gates {
            lassign $other other_name other_master other_pins
            if {$other_name eq $name || ![dict exists $place $other_name]} continue
            foreach {other_pin other_net} $other_pins {
                if {$other_net eq $net} { lappend points [centre [dict get $place $other_name]] }
            }
        }
    }
    return $points
}

proc gate_anchored {gate} {
    global anchors
    foreach {pin net} [lindex $gate 2] {
        if {[dict exists $anchors $net]} { return 1 }
    }
    return 0
}

# Every wire of a gate, from the driver of each net that it reads and to each load of the net that it
# drives: fixed points, or gates of the patch already bound. A gate with fixed points is held only to
# them and to other such gates, and the rest are placed around it.
proc gate_legs {gate {all 0}} {
    global anchors place eco_gates
    lassign $gate name master pins
    set anchored [gate_anchored $gate]
    set points {}
    foreach {pin net} $pins {
        set output [expr {$pin in {Y QN}}]
        if {[dict exists $anchors $net]} { lappend points {*}[dict get $anchors $net] }
        foreach other $eco_gates {
            lassign $other other_name other_master other_pins
            if {$other_name eq $name || ![dict exists $place $other_name]} continue
            if {!$all && $anchored && ![gate_anchored $other]} continue
            foreach {other_pin other_net} $other_pins {
                if {$other_net ne $net} continue
                if {$output != ($other_pin in {Y QN})} { lappend points [centre [dict get $place $other_name]] }
            }
        }
    }
    return $points
}

proc farthest_leg {spare points} {
    lassign [centre $spare] sx sy
    set farthest 0
    foreach point $points {
        set farthest [expr {max($farthest, abs($sx - [lindex $point 0]) + abs($sy - [lindex $point 1]))}]
    }
    return $farthest
}

# The nearest free spare to the mean of the points whose every leg is within the distance, else the
# nearest, which the final check then refuses.
proc nearest_spare {master points legs} {
    global free limit
    set x 0; set y 0
    foreach point $points { incr x [lindex $point 0]; incr y [lindex $point 1] }
    set x [expr {$x / [llength $points]}]; set y [expr {$y / [llength $points]}]
    set ranked {}
    foreach inst [dict get $free $master] {
        lassign [centre $inst] sx sy
        lappend ranked [list [expr {abs($sx - $x) + abs($sy - $y)}] $inst]
    }
    set ranked [lsort -integer -index 0 $ranked]
    foreach entry $ranked {
        if {[farthest_leg [lindex $entry 1] $legs] <= $limit} { return [lindex $entry 1] }
    }
    return [lindex $ranked 0 1]
}

proc take_spare {name master spare} {
    global free place
    if {[dict exists $place $name]} { dict lappend free $master [dict get $place $name] }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $spare]
    dict set place $name $spare
}

set unbound $eco_gates
while {[llength $unbound]} {
    set best -1
    foreach gate $unbound {
        set count [llength [gate_points $gate]]
        if {$count > $best} { set best $count; set chosen $gate }
    }
    lassign $chosen name master pins
    if {$best <= 0} { error "eco: $name has no fixed point to be placed by" }
    if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
        error "eco: no free spare $master for $name"
    }
    take_spare $name $master [nearest_spare $master [gate_points $chosen] [gate_legs $chosen]]
    set unbound [lsearch -all -inline -not -exact $unbound $chosen]
}
for {set round 1} {$round <= 10} {incr round} {
    set moved 0
    foreach gate $eco_gates {
        lassign $gate name master pins
        if {[gate_anchored $gate]} continue
        set current [dict get $place $name]
        dict lappend free $master $current
        set spare [nearest_spare $master [gate_points $gate] [gate_legs $gate]]
        dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $spare]
        dict set place $name $spare
        if {$spare ne $current} { incr moved }
    }
    puts "eco: binding round $round, $moved gates moved"
    if {!$moved} break
}

# BUFFERS
# An x1 gate of the patch cannot drive a long net within the slew limit. A net of the patch whose pins
# span more than eco_buffer_span is driven through a spare BUFx4 bound next to its driver, as the
# specification's distance allows for the return leg; its loads move to the buffer's output.
set span [expr {round($eco_buffer_span * $dbu)}]
set renamed [dict create]
foreach gate $eco_gates {
    lassign $gate name master pins
    foreach {pin net} $pins {
        if {$pin ni {Y QN}} continue
        set points [list [centre [dict get $place $name]]]
        if {[dict exists $anchors $net]} { lappend points {*}[dict get $anchors $net] }
        foreach other $eco_gates {
            lassign $other other_name other_master other_pins
            foreach {other_pin other_net} $other_pins {
                if {$other_net eq $net && $other_pin ni {Y QN}} { lappend points [centre [dict get $place $other_name]] }
            }
        }
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$extent <= $span} continue
        dict set renamed $net ${net}_far
    }
}
set buffers {}
foreach {net far} $renamed {
    set driver ""
    foreach gate $eco_gates {
        foreach {pin gate_net} [lindex $gate 2] {
            if {$gate_net eq $net && $pin in {Y QN}} { set driver [lindex $gate 0] }
        }
    }
    set eco_gates [lmap gate $eco_gates {
        lassign $gate name master pins
        if {$name ne $driver} {
            set pins [lmap {pin gate_net} $pins {list $pin [expr {$gate_net eq $net && $pin ni {Y QN} ? $far : $gate_net}]}]
            set pins [concat {*}$pins]
        }
        list $name $master $pins
    }]
    if {[dict exists $anchors $net]} {
        dict set anchors $far [dict get $anchors $net]
        dict unset anchors $net
    }
    set buffer [list buffer_[string trim $net _] BUFx4_ASAP7_75t_R [list A $net Y $far]]
    lappend eco_gates $buffer
    take_spare [lindex $buffer 0] BUFx4_ASAP7_75t_R \
        [nearest_spare BUFx4_ASAP7_75t_R [list [centre [dict get $place $driver]]] [gate_legs $buffer 1]]
    puts "eco: [lindex $buffer 0] drives $net beyond $eco_buffer_span um"
}
set eco_moves [lmap move $eco_moves {
    lassign $move cell pin old port
    list $cell $pin $old [expr {[dict exists $renamed $port] ? [dict get $renamed $port] : $port}]
}]

set used {}
foreach gate $eco_gates {
    lassign $gate name master pins
    set spare [dict get $place $name]
    set farthest [farthest_leg $spare [gate_legs $gate 1]]
    if {$farthest > $limit} {
        error "eco: [$spare getName] for $name has a wire of [expr {$farthest / double($dbu)}] um, over $eco_spare_distance"
    }
    lappend used [list $spare $master $name $farthest]
}

# NETLIST EDITS
# Spares are dont_touch, which also bars edits: the mark is lifted for the edit and set again.
set changed [dict create]
proc touch_net {net} {
    global changed
    if {$net ne "NULL" && $net ne ""} { dict set changed [$net getName] $net }
}
foreach entry $used {
    lassign $entry spare master name
    foreach gate $eco_gates {
        if {[lindex $gate 0] eq $name} { set pins [lindex $gate 2] }
    }
    foreach {pin port} $pins {
        set net [patch_net_of $port]
        if {$net eq ""} continue
        set iterm [$spare findITerm $pin]
        touch_net [$iterm getNet]
        $spare setDoNotTouch 0
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
            $iterm disconnect
        }
        $iterm connect $net
        $spare setDoNotTouch 1
        touch_net $net
    }
}
foreach move $eco_moves {
    lassign $move cell pin old port
    set iterm [[$block findInst $cell] findITerm $pin]
    if {[[$iterm getNet] getName] ne $old} { error "eco: $cell/$pin is not on $old" }
    touch_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net_of $port]
    touch_net [patch_net_of $port]
}

# A tie net left without loads goes, and its tie cell stays with an open output like a free spare.
foreach name [dict keys $changed] {
    set net [dict get $changed $name]
    if {![string match spare_*_low_* $name]} continue
    if {[llength [$net getITerms]] == 1} {
        dict unset changed $name
        puts "eco: tie net $name has no load left and is removed"
        odb::dbNet_destroy $net
    }
}

# The changed nets lose their wires and are routed again.
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# RESULTS
set report [open $build/spares_used.csv w]
puts $report "spare,master,gate,x_um,y_um,distance_um"
foreach entry $used {
    lassign $entry spare master name farthest
    lassign [centre $spare] sx sy
    puts $report [format "%s,%s,%s,%.3f,%.3f,%.1f" [$spare getName] $master $name \
        [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}] [expr {$farthest / double($dbu)}]]
}
close $report
set report [open $build/changed_nets.txt w]
puts $report [join [lsort [dict keys $changed]] \n]
close $report
puts "eco: [llength $used] spares used, [dict size $changed] nets changed"
write_db $build/1_patch.odb
write_def $build/1_patch.def

source [file dirname [info script]]/setup.tcl

# SCRATCH SESSION
# Only the changed nets are routed. The router moves other nets' wires too, even fixed ones, so
# every other net is made special: near the change its wires become special wires, which the router
# takes as obstacles, and elsewhere they are dropped. The routed nets are then put into the patched
# layout, whose other wires stay as they were.
read_def $build/1_patch.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changed [split [string trim [read [open $build/changed_nets.txt]]] \n]

set xmin 1e12; set ymin 1e12; set xmax -1e12; set ymax -1e12
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: changed net $name is missing" }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set xmin [expr {min($xmin, [$box xMin])}]; set ymin [expr {min($ymin, [$box yMin])}]
        set xmax [expr {max($xmax, [$box xMax])}]; set ymax [expr {max($ymax, [$box yMax])}]
    }
}
set margin [expr {round($eco_window_margin * $dbu)}]
set window [list [expr {$xmin - $margin}] [expr {$ymin - $margin}] [expr {$xmax + $margin}] [expr {$ymax + $margin}]]
puts "eco: window [lmap value $window {expr {$value / double($dbu)}}] um"
set report [open $build/window.txt w]
puts $report [join $window ,]
close $report

# PIN ACCESS
# Other nets' wires can shut in a spare's pin. A pin that the router found closed in an earlier try
# is listed in blocked_pins.txt, and the nets with wires over it on the lowest layers are routed again
# with the change.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set pins {}
if {[file exists $build/blocked_pins.txt]} {
    foreach line [split [string trim [read [open $build/blocked_pins.txt]]] \n] {
        lassign [split $line /] cell pin
        lappend pins [[[$block findInst $cell] findITerm $pin] getBBox]
    }
}
set reach [expr {round($eco_access_reach * $dbu)}]
set blockers {}
array set routed {}
foreach name $changed { set routed($name) 1 }
foreach net [$block getNets] {
    if {[$net isSpecial] || [info exists routed([$net getName])]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    set blocking 0
    while {!$blocking && [$shapes next $shape]} {
        if {[$shape isVia]} {
            set layer [[[$shape getTechVia] getBottomLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni $eco_access_layers} continue
        foreach pin $pins {
            if {[$shape xMax] > [$pin xMin] - $reach && [$shape xMin] < [$pin xMax] + $reach &&
                [$shape yMax] > [$pin yMin] - $reach && [$shape yMin] < [$pin yMax] + $reach} {
                set blocking 1
            }
        }
    }
    if {$blocking} {
        lappend blockers [$net getName]
        set routed([$net getName]) 1
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $blockers] nets over closed spare pins are routed again: $blockers"
set report [open $build/rerouted_nets.txt w]
puts $report [join [lsort [concat $changed $blockers]] \n]
close $report

# HELD NETS
set held 0
set dropped 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [info exists routed([$net getName])]} continue
    $net setSpecial
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    lassign $window wx1 wy1 wx2 wy2
    if {[$box xMax] < $wx1 || [$box xMin] > $wx2 || [$box yMax] < $wy1 || [$box yMin] > $wy2} {
        odb::dbWire_destroy $wire
        incr dropped
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            if {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getVia] $x $y NONE
            }
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    incr held
}
puts "eco: $held nets held as special wires, $dropped dropped outside the window"

# ROUTING
set_routing_layers -signal $eco_routing_layers
global_route -allow_congestion -verbose
detailed_route -output_drc $build/2_route_drc.rpt -verbose 1

# The router's own count can miss end-of-line faults beside a pin that the full check finds. Used
# spare pins near such a fault are listed, so that the next try routes the wires over them again.
detailed_route -check_only -output_drc $build/2_route_check.rpt
set faults {}
foreach line [split [read [open $build/2_route_check.rpt]] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
        lappend faults [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    }
}
if {[llength $faults]} {
    set crowded {}
    set near [expr {round(0.5 * $dbu)}]
    foreach name $changed {
        foreach iterm [[$block findNet $name] getITerms] {
            if {![string match spare_* [[$iterm getInst] getName]]} continue
            set box [$iterm getBBox]
            foreach fault $faults {
                lassign $fault x1 y1 x2 y2
                if {[$box xMax] + $near >= $x1 && [$box xMin] - $near <= $x2 && [$box yMax] + $near >= $y1 && [$box yMin] - $near <= $y2} {
                    lappend crowded [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                }
            }
        }
    }
    if {![llength $crowded]} { error "eco: [llength $faults] routing faults away from the used spares" }
    set report [open $build/blocked_pins.txt a]
    foreach pin [lsort -unique $crowded] {
        puts $report $pin
        puts "eco: $pin is crowded, listed for the next try"
    }
    close $report
    exit 3
}
write_def $build/2_route_scratch.def

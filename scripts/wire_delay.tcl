source $::env(BLOCK_FLOW)/setup.tcl
read_db $build/final.odb
read_sdc $::env(WIRE_SDC)
set ::clock_tree_built 1
read_spef $build/final.spef

# SAMPLES
# Two-pin nets driven by a small logic gate: the stage delay runs from the driver's latest input
# to the load, against the distance between the two pins.
proc worst_arrival {pin} {
    set value -1e9
    foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        if {$arrival ne "" && $arrival > $value} {
            set value $arrival
        }
    }
    return $value
}
proc pin_of {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

set block [ord::get_db_block]
set units [$block getDefUnits]
set drivers {INVx1 INVx2 NAND2x1 NOR2x1 AOI21x1 AOI22x1 XOR2x1 AO22x1 BUFx2 BUFx4}
set samples [open $::env(WIRE_OUT) w]
puts $samples "driver,distance_um,stage_ps,wire_ps"
set fits {}
set short {}
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0} continue
    lassign $iterms first second
    set driver [expr {[$first isOutputSignal] ? $first : $second}]
    set load [expr {$driver eq $first ? $second : $first}]
    if {![$driver isOutputSignal] || [$load isOutputSignal]} continue
    regexp {^([A-Z0-9]+x[0-9]+)_ASAP7_75t_[RL]$} [[[$driver getInst] getMaster] getName] -> kind
    if {![info exists kind] || $kind ni $drivers} {
        unset -nocomplain kind
        continue
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [worst_arrival [pin_of $iterm]]
        }
    }
    lassign [$driver getAvgXY] ok dx dy
    lassign [$load getAvgXY] ok lx ly
    set distance [expr {(abs($dx - $lx) + abs($dy - $ly)) / double($units)}]
    set at_load [worst_arrival [pin_of $load]]
    set at_driver [worst_arrival [pin_of $driver]]
    if {$inputs eq "" || $at_load < -1e8 || $at_driver < -1e8} {
        unset kind
        continue
    }
    set start [tcl::mathfunc::max {*}$inputs]
    set stage [expr {$at_load - $start}]
    puts $samples [format "%s,%.2f,%.2f,%.2f" $kind $distance $stage [expr {$at_load - $at_driver}]]
    if {$distance < 100} {
        dict lappend fits $kind [list $distance $stage]
    }
    if {$distance < 10} {
        lappend short $stage
    }
    incr count
    unset kind
}
close $samples
puts "wire delay: $count samples"
if {$count == 0} {
    error "wire delay: no two-pin net of the listed drivers"
}

# FIT
# Stage delay against distance by least squares, for each driver under 100 um.
set sorted [lsort -real $short]
puts [format "median stage under 10 um: %.1f ps (%d nets)" [lindex $sorted [expr {[llength $sorted] / 2}]] [llength $sorted]]
dict for {kind points} $fits {
    set n [llength $points]
    if {$n < 20} {
        puts [format "%-8s %5d nets, too few to fit" $kind $n]
        continue
    }
    set sx 0.0; set sy 0.0; set sxx 0.0; set sxy 0.0; set far 0
    foreach point $points {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        set sxx [expr {$sxx + $x * $x}]
        set sxy [expr {$sxy + $x * $y}]
        if {$x >= 20} {
            incr far
        }
    }
    set slope [expr {($n * $sxy - $sx * $sy) / ($n * $sxx - $sx * $sx)}]
    set offset [expr {($sy - $slope * $sx) / $n}]
    puts [format "%-8s %5d nets, %4d at 20 um or more: %5.1f ps + %4.2f ps/um" $kind $n $far $offset $slope]
}

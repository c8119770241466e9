source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/taps.tcl

read_verilog $build/synth.v
link_design fleabane_tlb
read_sdc constraints/fleabane_tlb_func.sdc

set block [ord::get_db_block]
set units [$block getDefUnits]
proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

# OUTLINE
# The die is built up from the partition: four columns with channels between them, the spine
# between the two rows, and the margins outside. The core covers the partitions, channels and
# spine, so that only those hold rows.
set bank_master [[ord::get_db] findMaster tlb_bank]
set bank_width [expr {[$bank_master getWidth] / double($units)}]
set bank_height [expr {[$bank_master getHeight] / double($units)}]

set core_x0 [snap_up $end_margin $grid_x]
set core_y0 [snap_up $edge_margin $grid_y]
set column_pitch [snap_up [expr {$bank_width + $channel_width}] 0.048]
set spine [snap_up $spine_height $grid_y]
set bank_rows [snap_up $bank_height $grid_y]
set core_width [snap_up [expr {3 * $column_pitch + $bank_width}] 0.054]
set core_height [expr {2 * $bank_rows + $spine}]
set die_width [expr {2 * $core_x0 + $core_width}]
set die_height [expr {2 * $core_y0 + $core_height}]
set spine_y0 [expr {$core_y0 + $bank_rows}]
set spine_y1 [expr {$spine_y0 + $spine}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers
puts [format "floorplan: die %.3f x %.3f um, spine %.3f um from y %.3f, column pitch %.3f um" \
    $die_width $die_height $spine $spine_y0 $column_pitch]

# PARTITIONS
# Pair k is column k from the west: bank 2k north in R0 and bank 2k+1 south in MX, so that both
# port edges face the spine and the pair's station sits between them.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tlb_bank"} {
        lappend banks [$inst getName]
    }
}
if {[llength $banks] != 8} {
    error "floorplan: [llength $banks] partitions found, 8 expected"
}
foreach name [lsort -dictionary $banks] {
    if {![regexp {^u_bank_([0-7])$} $name -> number]} {
        error "floorplan: unexpected partition instance $name"
    }
    set x [expr {$core_x0 + ($number / 2) * $column_pitch}]
    if {$number % 2 == 0} {
        place_macro -macro_name $name -location [list $x $spine_y1] -orientation R0
    } else {
        place_macro -macro_name $name -location [list $x $core_y0] -orientation MX
    }
}

# TAPS
# Channel rows are under 14 um wide, which tapcell can leave without a tap, so any row left
# without one gets its own.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $bank_halo -halo_width_y $bank_halo
add_missing_taps $tap_cell

# PINS
# The clock enters at the north centre over the middle channel, where its trunk runs down to the
# spine. Every other port but fetch is placed by how directly it feeds the centre logic: commands
# and reset nearest the middle channel, walker requests west of them and fills east, and scan,
# which is timed only at 10 ns, furthest out. Load-store ports take the north edge on either side
# of the clock, and fetch the west edge within the spine's height, beside its ingress.
set column1 [expr {$core_x0 + $column_pitch}]
set column2_end [expr {$core_x0 + 2 * $column_pitch + $bank_width}]
set middle [expr {$core_x0 + 2 * $column_pitch - $channel_width / 2}]
place_pin -pin_name clk -layer M7 -location [list $middle $die_height] -force_to_die_boundary

proc ports_named {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}
set_io_pin_constraint -pin_names [ports_named ls0_*] -region top:$column1-[expr {$middle - 1}]
set_io_pin_constraint -pin_names [ports_named ls1_*] -region top:[expr {$middle + 1}]-$column2_end
set_io_pin_constraint -pin_names [ports_named if_*] -region left:$spine_y0-$spine_y1
set_io_pin_constraint -pin_names [ports_named {cmd_* rst_n}] -region bottom:[expr {$middle - 40}]-[expr {$middle + 40}]
set_io_pin_constraint -pin_names [ports_named wk_req_*] -region bottom:[expr {$middle - 150}]-[expr {$middle - 40}]
set_io_pin_constraint -pin_names [ports_named wk_fill_*] -region bottom:[expr {$middle + 40}]-[expr {$middle + 150}]
set_io_pin_constraint -pin_names [ports_named scan_*] -region bottom:[expr {$middle + 150}]-$column2_end
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

# POWER
source [file dirname [info script]]/pdn.tcl

# CHECKS
report_design_area
write_db $build/2_floorplan.odb

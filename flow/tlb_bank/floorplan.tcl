source [file dirname [info script]]/setup.tcl

read_verilog $build/synth.v
link_design tlb_bank
read_sdc constraints/tlb_bank_func.sdc

# OUTLINE
# The outline is sized from synthesis so that cells, taps and SRAMs fill 62% of the core once
# placed. Synthesis and the scan swap fill 60%, and placement repair adds about two points. The
# width is a whole number of sites and M5 tracks, and the height a whole number of rows and of
# the M4 and M6 pitches, so the top can place the partition, mirrored or not, on its grid.
set die_width 205.632
set die_height 120.96

# The core starts one row inside the die at the south and north edges. Rails on a core edge
# are centred on it, and their via stacks would otherwise reach 23 nm outside the outline.
set row_height 0.27
initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "0 $row_height $die_width [expr {$die_height - $row_height}]" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers

# SRAMS
# Two rows of four. In each row the pairs face each other across a logic channel: the MY copy
# has its pins on its right edge, the R0 copy on its left. Backs meet at the centre and at the
# die edges with at most a halo of space, so no narrow rows are left there. Origins sit on the
# M4 and M5 pitch so that the SRAM pins are on track.
set sram_width 33.25
set sram_height 46.8
set grid 0.048
set margin [expr {ceil($macro_halo / $grid) * $grid}]
set channel [expr {($die_width - 4 * $sram_width - 2 * $margin - 2 * $macro_halo) / 2}]
set sram_columns {}
foreach x [list $margin [expr {$margin + $sram_width + $channel}] \
               [expr {$die_width / 2 + $macro_halo}] [expr {$die_width - $margin - $sram_width}]] \
        orientation {MY R0 MY R0} {
    lappend sram_columns [list [expr {floor($x / $grid) * $grid}] $orientation]
}
set top_row [expr {floor(($die_height - $margin - $sram_height) / $grid) * $grid}]
set sram_rows [list [expr {$top_row - $margin - $sram_height}] $top_row]
puts [format "floorplan: channels %.3f um, port strip %.3f um" $channel [expr {[lindex $sram_rows 0] - $macro_halo}]]

set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 8} {
    error "floorplan: [llength $srams] SRAMs found, 8 expected"
}

# SRAM k holds ways 2k and 2k+1, so SRAMs 0 to 3 face the west channel and 4 to 7 the east one.
foreach name $srams index {0 1 2 3 4 5 6 7} {
    set column [expr {2 * ($index / 4) + $index % 2}]
    set row [expr {($index % 4) / 2}]
    lassign [lindex $sram_columns $column] x orientation
    place_macro -macro_name $name -location [list $x [lindex $sram_rows $row]] -orientation $orientation -exact
}

# HALOS
# The halo around each SRAM holds no rows, and a placement blockage over it keeps global
# placement from parking cells there, between SRAM backs in particular, for legalization to
# carry 35 um away.
set block [ord::get_db_block]
set units [$block getDefUnits]
set halo [expr {round($macro_halo * $units)}]
set die [$block getDieArea]
foreach name $srams {
    set box [[$block findInst $name] getBBox]
    odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, [$die xMin])}] \
        [expr {max([$box yMin] - $halo, [$die yMin])}] [expr {min([$box xMax] + $halo, [$die xMax])}] \
        [expr {min([$box yMax] + $halo, [$die yMax])}]
}

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
source [file dirname [info script]]/../common/taps.tcl
add_missing_taps $tap_cell

# PINS
# Ports sit on M5 along the south edge, within the middle span, with the clock at the centre.
set pin_low [expr {($die_width - $pin_span) / 2}]
set pin_high [expr {($die_width + $pin_span) / 2}]
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0.0] -force_to_die_boundary
# The scan ports drive nothing until the chains are stitched, so they are fixed beside the ends
# of the chains, the west chain's ports in the west half and the east chain's in the east half.
foreach {port share} {scan_in[0] 0.2 scan_out[0] 0.45 scan_in[1] 0.55 scan_out[1] 0.8} {
    place_pin -pin_name $port -layer M5 -location [list [expr {$die_width * $share}] 0.0] -force_to_die_boundary
}
set_io_pin_constraint -direction input -region bottom:$pin_low-$pin_high
set_io_pin_constraint -direction output -region bottom:$pin_low-$pin_high
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# POWER
source [file dirname [info script]]/pdn.tcl

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area
write_db $build/2_floorplan.odb

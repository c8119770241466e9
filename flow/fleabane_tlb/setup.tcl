# KIT
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BLOCK_BUILD)
set bank_build [expr {[info exists ::env(BANK_BUILD)] ? $::env(BANK_BUILD) : "build/tlb_bank"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $bank_build/tlb_bank.lef

# Placement repairs setup at the slow corner alone. The clock tree and routing stages time SS and FF
# in one session (CORNERS="ss ff"), so that hold is repaired at both, and each partition is timed by
# its view of the same corner.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
source [file dirname [info script]]/../common/corners.tcl
read_corner_libraries $platform $corners [list $bank_build/tlb_bank_%s.lib]

# CELLS
# Plain flops other than DFFHQN have no scan twin, and the fractional drives are barred as in the
# platform. SLVT is held back until the last setup repair.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* DHL* DLL* ICG*}
set slvt_cells *_ASAP7_75t_SL
set_dont_use [list {*}$barred_cells $slvt_cells]
set tap_cell TAPCELL_ASAP7_75t_R
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# WIRES
source $platform/setRC.tcl
# The platform leaves M8 and M9 without resistance, which stops drop analysis on the mesh.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set routing_layers M2-M7

# FLOORPLAN
set end_margin 8.0          ;# die edge to the end columns, west and east
set edge_margin 5.0         ;# die edge to the partitions, north and south
set spine_height 45.0
set channel_width 12.0
set bank_halo 1.08          ;# rows kept off the partitions, four rows or twenty sites
# The core starts in x on 0.432 um, a multiple of the site and of the M1 to M5 pitches, and the
# column pitch is a multiple of the M5 pitch, so that the rows keep the cells on M1 to M3 tracks
# and the partitions' M5 pins are on track in both orientations. Rows start on the row height.
set grid_x 0.432
set grid_y 0.27

# PINS
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M7}

# PLACEMENT
# At 0.60 the logic gathered where the middle channel meets the spine, every signal layer there was
# full in x, and setup fell by 90 ps from placement to global routing. At 0.50 the spine, which is
# mostly free, takes the logic more widely.
set place_density 0.50
set fetch_push_width 40.0   ;# west end of the spine that holds the fetch push side
set setup_margin 20
# Repair stopped at the price of 20 with most of the spine free, 78 to 92 ps short after routing
# (runs 306 and 307); at 50 the same layout closes with 40 ps to spare.
set repair_area_price 50      ;# percent of area that one percent of period may cost in repair
set scan_chains {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set hold_margin 5

# SPARE CELLS
# Units where a fix after tape-out is likely, by their registers.
set spare_units {
    invalidation_sequencer {{^u_inval_seq\.}}
    fill_ordering {{^u_fill_order\.}}
    ept_root_table {{^u_ept_root\.}}
    large_page_array {{^u_large_page\.}}
    crossbar_arbitration {{^u_dispatch\.(last_grant|spine_grant|spine_exact|fill_stage_)}}
    spine_stations {{^u_station_[0-3]\.}}
}

# CLOCK TREE
# The top's tree is built from SLVT buffers, since at SS an RVT stage over the spine costs twice as
# much, and the partition latency leaves little of the insertion limit to the top.
set clock_cell BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_delay_cell BUFx2_ASAP7_75t_SL
set clock_max_skew 40
set clock_repeater_spacing 55.0
set partition_latency 181.0     ;# mean of the partition's registers behind its clock pin at SS (ps)
set station_op_delay 34.0    ;# operation registers after their partitions' mean arrival at SS (ps)
set partition_latency_ff 110.0  ;# the same mean at FF (ps)
set partition_input_min 20.0    ;# the partition's minimum input budget (constraints/tlb_bank_func.sdc, ps)
set clock_route_layers M5-M7

# ROUTING
set route_adjustment 0.15
set route_setup_margin 10

# ECO
# The routed repair aims past zero by what flat timing may read worse than the layout does with the
# partitions' views. Port budgets count from the register whose clock comes nearest the mean, which
# flat timing finds inside a partition, so a port path keeps less of its clock path in common with
# that register and gets up to 25 ps less credit for it at SS and 6 ps at FF.
set eco_setup_margin 40
set eco_hold_margin 10
set eco_input_hold_margin 20
set eco_input_setup_margin 30
set rc_rules $platform/rcx_patterns.rules
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}

# KIT
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BLOCK_BUILD)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set corner_tag [dict get {ss SS ff FF tt TT} $corner]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef

# The clock tree and routing stages time SS and FF in one session (CORNERS="ss ff"), so that
# hold is repaired at both. The SRAM has one typical view, which serves every corner.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
source [file dirname [info script]]/../common/corners.tcl
read_corner_libraries $platform $corners [list $platform/lib/NLDM/fakeram7_64x256.lib]

# CELLS
# Plain flops other than DFFHQN have no scan twin, so repair must not bring them back. SLVT is
# held back until the last setup repair, which frees it for the paths still failing.
set slvt_cells *_ASAP7_75t_SL
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* DHL* DLL* ICG* $slvt_cells]
set tap_cell TAPCELL_ASAP7_75t_R
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# WIRES
source $platform/setRC.tcl
set routing_layers M2-M6

# FLOORPLAN
set macro_halo 2.0
set pin_span 150.0

# PLACEMENT
set place_density 0.62
set setup_margin 20
set hold_margin 5

# SPARE CELLS
# Units where a fix after tape-out is likely, by their registers.
set spare_units {
    operation_decode {{^u_ctrl\.p0_(valid|kind|set|rule)} {^u_ctrl\.p1_(valid|kind|set)}}
    hit_resolution {{^u_ctrl\.p1_(ways|clear|selected)} {^u_ctrl\.rsp_hit}}
    valid_lru_update {{^u_state\.}}
    output_register {{^u_ctrl\.rsp_}}
}

# CLOCK TREE
# Tree wires are estimated on M5, where the router puts the trunks, instead of the platform's
# clock value, which is closer to M2. The tree is built from SLVT buffers, because the partition's
# latency adds to the top's insertion, which the specification limits to 640 ps at SS.
set clock_wire_layer M5
set clock_max_skew 40
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}

# ROUTING
set clock_route_layers M4-M6
set route_adjustment 0.15
set route_setup_margin 10
set rc_rules $platform/rcx_patterns.rules
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}

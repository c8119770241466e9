# KIT
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BLOCK_BUILD)
set bank_build [expr {[info exists ::env(BANK_BUILD)] ? $::env(BANK_BUILD) : "build/tlb_bank"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $bank_build/tlb_bank.lef

# Placement repairs setup at the slow corner alone, and hold waits for the clock tree.
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $bank_build/tlb_bank_ss.lib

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
set place_density 0.60
set setup_margin 20
set scan_chains {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}

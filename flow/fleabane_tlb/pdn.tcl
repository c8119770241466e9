# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE AND CHANNELS
# Rails and M5/M6 straps feed the cells of the spine and channels, and the partitions cut them.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M7 STRAPS
# M7 straps join every M6 strap and partition pin to the mesh, one via level at a time. A stack
# from M6 or M5 straight up to M8 or M9 takes the full crossing on each level between, which is
# wider than M6 and M7 may be drawn, and it is dropped wherever it meets a strap of the other net.
# The drop analysis draws each partition's current from the middle of its pins, so a pair straddles
# that line, and the pitch divides the column pitch so that every partition sees the same straps.
set m7_width 0.544
set m7_spacing 0.096
set m7_pitch [expr {$column_pitch / 32}]
set m7_offset [expr {fmod($bank_width / 2 - ($m7_width + $m7_spacing) / 2, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
# Square cuts at the kit's default pitch stand 34 nm apart, and the rules ask for 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}

# MESH
# M8 and M9 carry power alone. M9 takes the kit's widest 2 um, and M8 runs at a quarter of the M9
# pitch, so that the M7 straps reach M8 within a few microns and M8 spreads each partition's current
# over several M9 straps.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch 6.25 -offset 3.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 25.0 -offset 3.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The core's M7 straps cross the partitions' M6 supply pins. The halo is three rows, one less than
# the rows' keep-out, so that the spine's M5 straps reach past its first rail.
define_pdn_grid -name bank -macro -cells tlb_bank -voltage_domains CORE -halo {0.81 0.81 0.81 0.81} -grid_over_boundary
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

pdngen

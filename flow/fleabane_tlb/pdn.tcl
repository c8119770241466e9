# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE, CHANNELS AND MESH
# Rails and M5/M6 straps feed the cells of the spine and channels, and the partitions cut them.
# The M8/M9 mesh covers the whole die. The spine and channels reach it from their M5 straps, which
# cross M8. Their M6 straps run parallel to M8 and would need stacks through the M8 straps of the
# other net, so they tie to M5 alone.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 3.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 3.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break the kit's cut spacing on V6 and above, so the stacks get a wider pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# M9 crosses the partitions' M6 supply pins and lands on them through stacked vias. The halo is
# three rows, one less than the rows' keep-out, so that the spine's M5 straps reach past its first
# rail.
define_pdn_grid -name bank -macro -cells tlb_bank -voltage_domains CORE -halo {0.81 0.81 0.81 0.81} -grid_over_boundary
add_pdn_connect -grid bank -layers {M6 M9} -cut_pitch 0.114

pdngen

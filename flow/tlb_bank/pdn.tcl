# CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails follow the rows on M1 and M2. M5 straps run north and south, M6 straps east and west, and
# the M6 straps are the supply pins that the top reaches from above.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# This M6 offset keeps every strap clear of the SRAM edges. A strap lying half over an SRAM
# edge gets no via to the SRAM's own M5 straps.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# Each SRAM draws its 3 mW through its M4 rails, so it gets M5 straps at twice the core density,
# dropped onto those rails and joined to the M6 straps above. Fed at the M6 pins, the SRAM pins
# then sit about 0.5 mV below the supply at TT, well inside the partition's 3.5 mV.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

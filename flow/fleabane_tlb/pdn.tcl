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
# M8 and M9 carry power alone. Both take the kit's widest 2 um at its 1 um spacing for wide metal,
# so that each net covers a third of both layers and spreads a bump's current in both directions.
# The straps end at the core, since the block is fed from the bumps above it and not at its edges.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The core's M7 straps cross the partitions' M6 supply pins. The halo is three rows, one less than
# the rows' keep-out, so that the spine's M5 straps reach past its first rail.
define_pdn_grid -name bank -macro -cells tlb_bank -voltage_domains CORE -halo {0.81 0.81 0.81 0.81} -grid_over_boundary
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

pdngen

# BUMP PINS
# The chip's bumps stand on a square array of 100 um with the nets alternating, starting half a pitch
# from the south-west corner of the die. Each bump's pad reaches the M9 straps of its net below a
# 40 um square, and those pieces of strap are the block's supply pins.
set bump_pitch 100.0
set bump_pad 40.0
set dbu [$block getDefUnits]
set bump_count 0
foreach net_name {VDD VSS} parity {0 1} {
    set net [$block findNet $net_name]
    set port [$block findBTerm $net_name]
    if {$port eq "NULL"} {
        set port [odb::dbBTerm_create $net $net_name]
    }
    $port setSigType [$net getSigType]
    $port setIoType INOUT
    for {set column 0} {($column + 0.5) * $bump_pitch < $die_width} {incr column} {
        for {set row 0} {($row + 0.5) * $bump_pitch < $die_height} {incr row} {
            if {($column + $row) % 2 != $parity} continue
            set x0 [expr {round((($column + 0.5) * $bump_pitch - $bump_pad / 2) * $dbu)}]
            set y0 [expr {round((($row + 0.5) * $bump_pitch - $bump_pad / 2) * $dbu)}]
            set x1 [expr {$x0 + round($bump_pad * $dbu)}]
            set y1 [expr {$y0 + round($bump_pad * $dbu)}]
            set pin [odb::dbBPin_create $port]
            foreach wire [$net getSWires] {
                foreach box [$wire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
                    set left [expr {max($x0, [$box xMin])}]
                    set right [expr {min($x1, [$box xMax])}]
                    set bottom [expr {max($y0, [$box yMin])}]
                    set top [expr {min($y1, [$box yMax])}]
                    if {$left < $right && $bottom < $top} {
                        odb::dbBox_create $pin [$box getTechLayer] $left $bottom $right $top
                    }
                }
            }
            $pin setPlacementStatus FIRM
            incr bump_count
        }
    }
}
puts "pdn: $bump_count bump pins"

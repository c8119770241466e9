# Rows cut short beside a macro can come out of tapcell without a tap. Each such row gets one
# at its west end, so that every cell placed there stays within the tap distance.
proc add_missing_taps {tap_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $tap_name]
    set tap_width [$master getWidth]

    set tapped {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
        set box [$inst getBBox]
        dict lappend tapped [$box yMin] [list [$box xMin] [$box xMax]]
    }

    set added 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set found 0
        if {[dict exists $tapped [$box yMin]]} {
            foreach span [dict get $tapped [$box yMin]] {
                lassign $span low high
                if {$low >= [$box xMin] && $high <= [$box xMax]} {
                    set found 1
                    break
                }
            }
        }
        if {$found || [$box dx] < $tap_width} continue
        set inst [odb::dbInst_create $block $master "TAP_ADDED_[incr added]"]
        $inst setOrient [$row getOrient]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus FIXED
    }
    puts "add_missing_taps: $added taps added"
    return $added
}

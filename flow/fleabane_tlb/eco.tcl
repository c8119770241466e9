source [file dirname [info script]]/setup.tcl
source tools/pnr_hooks.tcl
source [file dirname [info script]]/../common/latency.tcl

read_db $build/5_route.odb
set ::clock_tree_built 1
# Flat timing finds the reference register of the port budgets inside a partition, so an input's
# path keeps less of its clock path in common with it than in the layout's timing (31 ps less for
# cmd_data to the fill ordering's stale flags, run 313). Setup at the inputs is therefore repaired
# against inputs that come eco_input_setup_margin late: the constraints are read with every maximum
# input delay raised by it.
rename set_input_delay set_input_delay_as_given
proc set_input_delay {args} {
    set at [lsearch -exact $args -max]
    if {$at >= 0} {
        lset args [expr {$at + 1}] [expr {[lindex $args [expr {$at + 1}]] + $::eco_input_setup_margin}]
    }
    uplevel 1 [list set_input_delay_as_given {*}$args]
}
read_sdc constraints/fleabane_tlb_func.sdc
rename set_input_delay {}
rename set_input_delay_as_given set_input_delay
# Sign-off gives an input's path no credit for the clock path that it shares with the reference
# register, which the layout's timing does, so hold at the inputs is repaired against an input
# that comes eco_input_hold_margin early.
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$eco_input_hold_margin}] [all_inputs -no_clocks]
set_routing_layers -signal $routing_layers -clock $clock_route_layers

# PARTITION INPUT MINIMUM
# The partition was closed against inputs that change no sooner than partition_input_min after the
# mean clock arrival at its registers, which at FF is its clock pin's arrival plus
# partition_latency_ff. The partition's timing view asks less at its inputs, so hold repair alone
# leaves some inputs earlier than the budget, for example the way enables of the stations, whose
# registers stand at the partition's pins. Each input that comes sooner than that time, or less
# than the hold margin after it, gets a minimum delay that moves its hold requirement at FF to the
# budget, and the repair below pads its paths.
proc hold_check_at {pin scene} {
    with_output_to_variable text [list report_checks -path_delay min -to $pin -scene $scene -format end -digits 3]
    if {[regexp {\(\S+\)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \((?:MET|VIOLATED)\)} $text -> required arrival]} {
        return [list $required $arrival]
    }
    return {}
}

proc clock_pin_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock_pin_arrival: no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc constrain_partition_inputs {latency floor margin} {
    set block [ord::get_db_block]
    set constrained 0
    set untimed 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set bank [$inst getName]
        set target [expr {[clock_pin_arrival [get_pins $bank/clk] ff] + $latency + $floor}]
        foreach pin [get_pins -filter "direction == input" $bank/*] {
            if {[get_full_name $pin] eq "$bank/clk"} continue
            set check [hold_check_at $pin ff]
            if {![llength $check]} {
                incr untimed
                continue
            }
            lassign $check required arrival
            if {$arrival >= $target + $margin || $required >= $target} continue
            set_min_delay [expr {$target - $required}] -to $pin
            incr constrained
        }
    }
    puts [format "partition inputs: %d held to the minimum budget at FF, %d untimed" $constrained $untimed]
}

extract_parasitics -for_timing -ext_model_file $rc_rules
constrain_partition_inputs $partition_latency_ff $partition_input_min $eco_hold_margin

# TIMING ECO
# The paths that routing left failing are repaired on extracted wires, and the changed nets are
# routed again. Shift mode is not repaired here, since its hold was repaired with the scan enable
# free before routing and its setup is timed at 10 ns. SLVT is free here, as in the last setup
# repair after the tree, since the ECO works only on the paths that still fail.
set_repair_area_price $repair_area_price
unset_dont_use $slvt_cells
set_dont_use $barred_cells
remove_fillers
repair_routed_paths $rc_rules $eco_setup_margin $eco_hold_margin
set_dont_use $slvt_cells
filler_placement $fill_cells
global_connect
check_placement

write_db $build/6_eco.odb
write_def $build/6_eco.def

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $rc_rules
foreach scene $corners {
    puts [format "eco slack %s: setup %.1f ps, hold %.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    report_clock_sinks clk $scene
}

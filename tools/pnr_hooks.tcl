# SETUP REPAIR OF FAILING PATHS
# laypnr's -few_cells sizes only the cells of paths that miss the target. Aimed at a margin it
# has been seen to leave a failing path untouched, so a design that still fails gets a second
# pass aimed at zero slack.
proc repair_failing_setup {margin} {
    repair_timing -setup -setup_margin $margin -few_cells
    if {[worst_slack -max] < 0} {
        repair_timing -setup -few_cells
    }
}

# PRICE OF SPEED
# laypnr's repair weighs each step's gain in period against its cost in cell area, and stops where
# the step costs more area than the period is worth (RSZ-9933). The top's cells are a small share of
# its die, so its repairs are allowed more area for each percent of period.
proc set_repair_area_price {area_per_period} {
    set_opt_config -area_per_period $area_per_period
}

# REPAIR ON THE ROUTED DESIGN
# laypnr's repair_routed_timing repairs setup and hold on extracted wires, routes the changed nets
# again and undoes a round that loses. Its extra rounds let it go on while rounds gain. -all_gains
# stays off, since at the end of a narrow miss it moves the clocks of late registers, which widened
# the skew across levels past its limit and broke hold at FF in flat timing.
proc repair_routed_paths {rules setup_margin hold_margin} {
    repair_routed_timing -extract_args [list -ext_model_file $rules] -setup_margin $setup_margin \
        -hold_margin $hold_margin -route_args [list -droute_end_iter 64] -more_rounds
}

# FUNCTIONAL ECO
# laypnr's update_netlist rewires a routed design until every register, block and port input has
# the signal of a new netlist. It pairs registers and blocks by name, proves nets equal, keeps the
# cells that still serve and copies the rest of the new logic. New cells get a place nearby, not a
# legal one.
proc carry_netlist {file} {
    return [update_netlist $file]
}


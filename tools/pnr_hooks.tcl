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

source [file dirname [info script]]/setup.tcl

# PATHS OF THE CHANGE
# Setup and hold through each pin that the change moved, each output of a used spare, and the
# driver of each net that the change reads, so that the other loads of those nets are seen too. The
# same pins but the spares' are timed on release 2.0's layout for comparison.
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
source $::env(PATHS_PLAN)
set block [ord::get_db_block]

set names {}
foreach move $eco_moves {
    lassign $move cell pin
    lappend names $cell/$pin
}
foreach {port net} $eco_bound_nets {
    if {$net eq ""} continue
    foreach iterm [[$block findNet $net] getITerms] {
        if {[$iterm isOutputSignal]} { lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    }
}
if {[info exists ::env(PATHS_SPARES)]} {
    set lines [lrange [split [string trim [read [open $::env(PATHS_SPARES)]]] \n] 1 end]
    foreach line $lines {
        set spare [lindex [split $line ,] 0]
        foreach iterm [[$block findInst $spare] getITerms] {
            if {[$iterm isOutputSignal]} { lappend names $spare/[[$iterm getMTerm] getName] }
        }
    }
}

set report [open $::env(PATHS_REPORT) w]
puts $report "pin,setup_slack_ps,hold_slack_ps"
foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "paths: no pin $name" }
    # A pin that case analysis holds constant (the scan enable in functional mode) has no path.
    set slacks {}
    foreach kind {max min} {
        set path [lindex [find_timing_paths -through $pin -path_delay $kind] 0]
        lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    }
    puts $report [join [list $name {*}$slacks] ,]
}
close $report

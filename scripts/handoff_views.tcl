set level $::env(HANDOFF_LEVEL)
set step $::env(HANDOFF_STEP)
set views $::env(HANDOFF_VIEWS)
source flow/$level/setup.tcl

read_db $build/final.odb
set ::clock_tree_built 1

# Writes a copy of a constraint file without the lines that match pattern.
proc filter_sdc {source target pattern} {
    set channel [open $source]
    set lines [split [read $channel] "\n"]
    close $channel
    set channel [open $target w]
    puts $channel [join [lsearch -all -inline -not -regexp $lines $pattern] "\n"]
    close $channel
}

switch $step {
    model {
        # TIMING VIEW AND ABSTRACT
        # The top's view is written like the partition's, one corner a session and without the port
        # drivers. The scan case analysis and the false path on the scan outputs are left out, so
        # that the view keeps the arcs that the chip's shift mode needs.
        set model_sdc $views/work/${level}_model_$corner.sdc
        filter_sdc constraints/${level}_func.sdc $model_sdc {^\s*(set_driving_cell|set_false_path|set_case_analysis)}
        read_sdc $model_sdc
        extract_parasitics -for_timing -ext_model_file $rc_rules
        write_timing_model -library_name ${level}_$corner -cell_name $level $views/lib/${level}_$corner.lib
        if {$corner eq "ss"} {
            write_abstract_lef -bloat_occupied_layers $views/lef/$level.lef
        }
    }
    spef {
        # PARASITICS
        # ASAP7 has one set of extraction rules, so this corner's file is extracted from the same
        # rules as the flow's own SPEF.
        extract_parasitics -ext_model_file $rc_rules
        write_spef $views/spef/${level}_$corner.spef
    }
    sdc {
        # CONSTRAINTS
        # The budgets count from the mean clock arrival, which the constraints find through the
        # sign-off helper. Each mode's file is handed over with that arrival fixed to the register
        # clock pin that the helper picks on this layout at SS and FF, so that it reads without
        # the helper.
        extract_parasitics -for_timing -ext_model_file $rc_rules
        foreach mode {func shift} {
            set source constraints/${level}_$mode.sdc
            read_sdc $source
            set reference [at_mean_arrival clk]
            set index [lsearch -exact $reference -reference_pin]
            if {$index < 0} {
                error "handoff_views: no reference pin for the budgets of $source"
            }
            set pin [get_full_name [lindex $reference [expr {$index + 1}]]]

            set channel [open $source]
            set text [read $channel]
            close $channel
            set helper {^source /opt/signoff/sdc\.tcl\n}
            set arrival {^set outside \[at_mean_arrival clk\]$}
            if {![regexp -line $helper $text] || ![regexp -line $arrival $text]} {
                error "handoff_views: $source no longer sets its budgets through the helper"
            }
            regsub -line $helper $text {} text
            set fixed "set outside \[list -clock clk -reference_pin \[get_pins {$pin}\]\]"
            regsub -line $arrival $text [string map {\\ \\\\ & \\&} $fixed] text
            set channel [open $views/sdc/${level}_$mode.sdc w]
            puts -nonewline $channel $text
            close $channel
            puts "handoff_views: $source at the mean arrival of $pin"
        }
    }
    default {
        error "handoff_views: unknown step $step"
    }
}

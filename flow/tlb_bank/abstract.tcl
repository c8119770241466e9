source [file dirname [info script]]/setup.tcl

read_db $build/final.odb
set ::clock_tree_built 1

# The view is written from the functional constraints without the port drivers, because a
# driver on the clock port would be counted into every arc of the model.
set source [open constraints/tlb_bank_func.sdc r]
set lines [split [read $source] "\n"]
close $source
set channel [open $build/abstract_$corner.sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $channel
read_sdc $build/abstract_$corner.sdc

# The scan enable stays free, so that the model keeps the scan arcs for the top's shift mode.
unset_case_analysis [get_ports scan_en]
extract_parasitics -for_timing -ext_model_file $rc_rules

# VIEWS
write_timing_model -library_name tlb_bank_$corner -cell_name tlb_bank $build/tlb_bank_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build/tlb_bank.lef
}

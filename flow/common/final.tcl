source $::env(BLOCK_FLOW)/setup.tcl

# A level with a timing ECO after routing finishes from that stage's database.
read_db $build/[expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "5_route"}].odb
set ::clock_tree_built 1
read_sdc $::env(FINAL_SDC)

# CHECKS
check_placement
set violations [detailed_route -check_only -output_drc $build/final_drc.rpt]
check_antennas -report_file $build/final_antenna.rpt

# HAND-OFF
write_db $build/final.odb
write_def $build/final.def
set fillers [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    [$inst getMaster] getName
}]]
write_verilog -remove_cells $fillers $build/final.v
extract_parasitics -ext_model_file $rc_rules
write_spef $build/final.spef
write_sdc $build/final.sdc

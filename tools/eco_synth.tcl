# ARGUMENTS
# Synthesis of a metal-only change onto spare cells: only the listed cell types may be used.
#   gatesyn tools/eco_synth.tcl -top T -out patch.v -lib A.lib ... -file x.sv ... -cell INVx1_ASAP7_75t_R ...
set options [dict create -threads 4 -cell {} -lib {} -file {}]
foreach {flag value} $argv {
    if {$flag in {-file -lib -cell}} {
        dict lappend options $flag $value
    } else {
        dict set options $flag $value
    }
}
foreach required {-top -out -lib -file -cell} {
    if {[dict get $options $required] eq ""} { error "eco_synth.tcl: $required is missing" }
}
set_thread_count [dict get $options -threads]

# LIBRARIES
foreach library [dict get $options -lib] {
    read_liberty $library
}
set_dont_use *
unset_dont_use [dict get $options -cell]

# DESIGN RULES
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
read_rtl -top [dict get $options -top] {*}[dict get $options -file]
link_design [dict get $options -top]

# SYNTHESIS
synthesize
write_verilog [dict get $options -out]
report_results
report_cell_usage -flat

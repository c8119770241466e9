# ARGUMENTS
# Each option is a flag and a value, and -file, -lib and -blackbox repeat:
#   gatesyn tools/synth.tcl -top tlb_bank -sdc FILE -out synth.v -lib A.lib -lib B.lib -file x.sv ...
set options [dict create -threads 4 -blackbox {} -dont_use {} -lef {} -stages {} -report {}]
foreach {flag value} $argv {
    if {$flag in {-file -lib -lef -blackbox -dont_use}} {
        dict lappend options $flag $value
    } else {
        dict set options $flag $value
    }
}
foreach required {-top -sdc -out -lib -file} {
    if {![dict exists $options $required]} { error "synth.tcl: $required is missing" }
}
set top [dict get $options -top]
set_thread_count [dict get $options -threads]

# LIBRARIES
# The first Liberty file sets the time unit, so the cell libraries (ps) come before the SRAM view (ns).
foreach library [dict get $options -lib] {
    read_liberty $library
}
foreach lef [dict get $options -lef] {
    read_lef $lef
}

# ASAP7 maps registers to DFFHQx4 by default, and that cell has no scan twin. Only DFFHQN flops are
# allowed, since the floorplan stage swaps each for the SDFH of the same drive.
set_dont_use [list {*}[dict get $options -dont_use] \
    *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFLQN* DFFASRHQN* SDF* DHL* DLL*]

# DESIGN RULES
# Registers keep their source names and polarity, so that sign-off's register checks and the
# equivalence proof pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# SOURCES
set rtl_options [list -top $top]
foreach module [dict get $options -blackbox] {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}[dict get $options -file]
link_design $top

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# SYNTHESIS
set synth_options {}
if {[dict get $options -stages] ne ""} {
    lappend synth_options -stages [dict get $options -stages]
}
synthesize {*}$synth_options

# RESULTS
write_verilog [dict get $options -out]
report_results
if {[dict get $options -report] ne ""} {
    report_results > [dict get $options -report]
    report_cell_usage -flat >> [dict get $options -report]
}

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set side $::env(HANDOFF_SIDE)
set views $::env(HANDOFF_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {ss SS ff FF tt TT} $corner]
set banks {u_bank_0 u_bank_1 u_bank_2 u_bank_3 u_bank_4 u_bank_5 u_bank_6 u_bank_7}

# LIBRARIES
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner_tag]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# Gives the port declarations of a module in a netlist, one {direction range name} each.
proc module_ports {netlist module} {
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    if {![regexp -indices "(?n)^module $module \\(" $text start]} {
        error "handoff_timing: no module $module in $netlist"
    }
    set end [string first ");" $text [lindex $start 1]]
    set body [string range $text $end [string first "endmodule" $text $end]]
    set ports {}
    foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\S+);} $body] {
        lappend ports [list $direction $range $name]
    }
    if {![llength $ports]} {
        error "handoff_timing: no ports of $module in $netlist"
    }
    return $ports
}

# PARASITICS
# ASAP7 has one set of extraction rules, so the typical corner is timed on the slow corner's SPEF.
set spef_corner [expr {$corner eq "tt" ? "ss" : $corner}]

# Fails unless every driver with a load has parasitics. Drivers without loads carry no wire.
proc check_annotation {record} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set unloaded 0
    set missing {}
    set partial 0
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {[regexp {^Found (\d+) partially unannotated} $name -> count]} {
            set partial [expr {max($partial, $count)}]
            continue
        }
        if {$name eq "" || [string match Found* $name]} continue
        set object [get_pins -quiet $name]
        if {![llength $object]} {
            set object [get_ports -quiet $name]
        }
        set net [get_nets -quiet -of_objects $object]
        set ends 0
        if {[llength $net]} {
            set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
        }
        if {$ends > 1} {
            lappend missing $name
        } else {
            incr unloaded
        }
    }
    set channel [open $record w]
    puts $channel "[llength $missing] loaded drivers without parasitics, $partial partially annotated, $unloaded drivers without loads"
    foreach name $missing {
        puts $channel "missing $name"
    }
    close $channel
    if {[llength $missing] || $partial} {
        error "handoff_timing: [llength $missing] loaded drivers without parasitics ([join [lrange $missing 0 4] {, }]),\
$partial partially annotated"
    }
}

# DESIGN
# The layout side is the handed-off netlist with its parasitics, flat across both levels at the
# top. The view side is one instance of the handed-off Liberty cell, with every port of the level
# wired straight to a port of a shell of the same name.
if {$side eq "layout"} {
    if {$level eq "fleabane_tlb"} {
        read_verilog $views/verilog/tlb_bank.v
    }
    read_verilog $views/verilog/$level.v
    link_design -hier $level
    read_spef $views/spef/${level}_$spef_corner.spef
    if {$level eq "fleabane_tlb"} {
        foreach bank $banks {
            read_spef -path $bank $views/spef/tlb_bank_$spef_corner.spef
        }
    }
    check_annotation $views/checks/spef_${level}_$corner.txt
} else {
    read_liberty $::env(HANDOFF_LIB)
    set shell $views/work/${level}_${corner}_shell.v
    set channel [open $shell w]
    set ports [module_ports $views/verilog/$level.v $level]
    puts $channel "module ${level}_shell ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
        lassign $port direction range name
        puts $channel "  $direction $range $name;"
    }
    puts $channel "  $level u_view ([join [lmap port $ports {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $shell
    link_design ${level}_shell
}

# CONSTRAINTS
# Every port is timed against the clock edge at the clock port, with no outside delay, so that a
# port's slack reads the arc of the view directly. Both sides take the level's derates, as the top
# does. The view's checks hold them already and are not derated again, while its delay arcs are.
create_clock -name clk -period 900 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
set_load 5 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {$side eq "layout"} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
}

# PORT SLACKS
proc figure {value} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return -
    }
    format %.1f $value
}

set table [open $views/checks/timing_${level}_${corner}_$side.csv w]
puts $table "port,direction,setup_ps,hold_ps"
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    puts $table [join [list $name [get_property $port direction] \
        [figure [get_property $port slack_max]] [figure [get_property $port slack_min]]] ,]
}
close $table
puts "handoff_timing: $level $corner $side, [llength [get_ports *]] ports"

# CONSTRAINTS READ BACK
# The handed-off constraints of both modes must read on the handed-off netlists without the sign-off
# helper, and every name in them must match.
if {$side eq "layout"} {
    foreach mode {func shift} {
        set path $views/sdc/${level}_$mode.sdc
        set channel [open $path]
        set text [read $channel]
        close $channel
        if {[regexp {at_mean_arrival|/opt/signoff} $text]} {
            error "handoff_timing: $path still needs the sign-off helper"
        }
        if {[catch {with_output_to_variable messages {read_sdc $path}} message]} {
            error "handoff_timing: $path does not read back: $message"
        }
        set unmatched [regexp -all -line {not found\.$} $messages]
        if {$unmatched} {
            puts $messages
            error "handoff_timing: $path does not read back: $unmatched names not found"
        }
        puts "handoff_timing: $path reads back"
    }
}

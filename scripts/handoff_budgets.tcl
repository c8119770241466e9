package require cmdline

set options [cmdline::getoptions argv {
    {lef.arg "" "partition abstract"}
    {sdc.arg "" "functional constraints of the partition"}
    {spec.arg "" "specification"}
    {out.arg "" "budget table"}
}]
foreach key {lef sdc spec out} {
    if {[dict get $options $key] eq ""} {
        error "handoff_budgets: -$key is missing"
    }
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# PORTS
# Every signal pin of the abstract with its direction.
set ports [dict create]
set pin ""
foreach line [split [read_file [dict get $options lef]] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        dict set ports $pin {}
    } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\w+)} $line -> direction]} {
        dict set ports $pin [string tolower $direction]
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
        dict unset ports $pin
        set pin ""
    }
}
if {![dict size $ports]} {
    error "handoff_budgets: no pins in [dict get $options lef]"
}

# PORT DELAYS
# Each delay line names its ports with patterns, as the constraints write them.
set budgets [dict create]
set number 0
foreach line [split [read_file [dict get $options sdc]] "\n"] {
    incr number
    if {![regexp {^\s*set_(input|output)_delay\M} $line -> side]} continue
    if {![regexp {\-(max|min)\s+([0-9.]+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]\s*$} $line -> bound value patterns]} {
        error "handoff_budgets: [dict get $options sdc] line $number is not read: $line"
    }
    set matched 0
    dict for {port direction} $ports {
        foreach pattern $patterns {
            if {![string match $pattern $port]} continue
            if {$direction ne $side} {
                error "handoff_budgets: line $number gives the $direction $port an $side delay"
            }
            if {[dict exists $budgets $port $bound]} {
                error "handoff_budgets: line $number gives $port a second $bound delay"
            }
            dict set budgets $port $bound $value
            incr matched
        }
    }
    if {!$matched} {
        error "handoff_budgets: line $number matches no port: $line"
    }
}

# CLOCK-PORT LATENCY
set spec [read_file [dict get $options spec]]
if {![regexp {clock-port latency of ``tlb_bank``\s+([0-9.]+) ps at SS \(([0-9.]+) ps at FF\)} $spec -> slow fast]} {
    error "handoff_budgets: no clock-port latency of tlb_bank in [dict get $options spec]"
}

# TABLE
# The clock port carries the latency, every other port its maximum and minimum delay.
set channel [open [dict get $options out].new w]
puts $channel "port,budget,max_ps,min_ps"
puts $channel "clk,clock_latency_ss,$slow,$slow"
puts $channel "clk,clock_latency_ff,$fast,$fast"
set missing {}
foreach port [lsort -dictionary [dict keys $ports]] {
    if {$port eq "clk"} continue
    set direction [dict get $ports $port]
    if {![dict exists $budgets $port max] || ![dict exists $budgets $port min]} {
        lappend missing $port
        continue
    }
    puts $channel "$port,${direction}_delay,[dict get $budgets $port max],[dict get $budgets $port min]"
}
close $channel
if {[llength $missing]} {
    file delete [dict get $options out].new
    error "handoff_budgets: no budget for [llength $missing] ports: [join [lrange $missing 0 9] {, }]"
}
file rename -force [dict get $options out].new [dict get $options out]
puts "handoff_budgets: [expr {[dict size $ports] - 1}] ports and the clock-port latency"

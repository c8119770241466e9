package require cmdline

set options [cmdline::getoptions argv {
    {layout.arg "" "port slacks of the layout"}
    {view.arg "" "port slacks of the Liberty view"}
    {tolerance.arg 5.0 "largest difference that passes, ps"}
    {name.arg "" "what is compared, for the verdict"}
    {out.arg "" "table of differences"}
}]
foreach key {layout view name out} {
    if {[dict get $options $key] eq ""} {
        error "handoff_compare: -$key is missing"
    }
}
set tolerance [dict get $options tolerance]

# Gives {port {direction setup hold}} of a slack table.
proc read_slacks {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    if {[lindex $lines 0] ne "port,direction,setup_ps,hold_ps"} {
        error "handoff_compare: $path is not a port slack table"
    }
    set slacks [dict create]
    foreach line [lrange $lines 1 end] {
        set fields [split $line ,]
        if {[llength $fields] != 4} {
            error "handoff_compare: $path: unread line $line"
        }
        dict set slacks [lindex $fields 0] [lrange $fields 1 end]
    }
    if {![dict size $slacks]} {
        error "handoff_compare: $path holds no ports"
    }
    return $slacks
}

set layout [read_slacks [dict get $options layout]]
set view [read_slacks [dict get $options view]]

# COMPARISON
# A port timed on one side only, or a difference over the tolerance, fails.
set failures {}
set worst [dict create setup {0.0 -} hold {0.0 -}]
set channel [open [dict get $options out] w]
puts $channel "port,direction,layout_setup_ps,view_setup_ps,setup_difference_ps,layout_hold_ps,view_hold_ps,hold_difference_ps"
foreach port [lsort -dictionary [lsort -unique [concat [dict keys $layout] [dict keys $view]]]] {
    if {![dict exists $layout $port] || ![dict exists $view $port]} {
        lappend failures "$port is not in both tables"
        continue
    }
    lassign [dict get $layout $port] direction layout_setup layout_hold
    lassign [dict get $view $port] view_direction view_setup view_hold
    set row [list $port $direction]
    foreach check {setup hold} first [list $layout_setup $layout_hold] second [list $view_setup $view_hold] {
        if {$first eq "-" || $second eq "-"} {
            if {$first ne $second} {
                lappend failures "$port $check timed on one side only (layout $first, view $second)"
            }
            lappend row $first $second -
            continue
        }
        set difference [expr {$second - $first}]
        if {abs($difference) > abs([lindex [dict get $worst $check] 0])} {
            dict set worst $check [list $difference $port]
        }
        if {abs($difference) > $tolerance} {
            lappend failures [format "%s %s differs by %.1f ps" $port $check $difference]
        }
        lappend row $first $second [format %.1f $difference]
    }
    puts $channel [join $row ,]
}
close $channel

set summary [format "%s: %d ports, largest setup difference %.1f ps (%s), hold %.1f ps (%s), tolerance %.1f ps" \
    [dict get $options name] [dict size $layout] {*}[dict get $worst setup] {*}[dict get $worst hold] $tolerance]
if {[llength $failures]} {
    puts "LIBERTY CHECK FAIL $summary, [llength $failures] failures"
    foreach failure [lrange $failures 0 9] {
        puts "  $failure"
    }
    exit 1
}
puts "LIBERTY CHECK PASS $summary"

# ARGUMENTS
set options [dict create -level {} -dir {} -pending {} -stage {}]
foreach {flag value} $argv {
    if {![dict exists $options $flag]} {
        puts "FAIL  arguments: unknown flag $flag"
        exit 1
    }
    dict set options $flag $value
}
foreach flag {-level -dir -pending} {
    if {[dict get $options $flag] eq ""} {
        puts "FAIL  arguments: $flag is not set"
        exit 1
    }
}
set level [dict get $options -level]
set dir [dict get $options -dir]

# VERDICTS
set counts [dict create PASS 0 OPEN 0 FAIL 0]
proc verdict {status item detail} {
    global counts
    dict incr counts $status
    puts [format "%-5s %s: %s" $status $item $detail]
}

proc read_lines {file} {
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    return $lines
}

# PENDING LIST
# Rows whose key has a colon belong to the sign-off command, and keys without one that lack this
# level's prefix belong to the project's other scripts. Both are left alone here.
set prefix ${level}_flow_
set pending [dict create]
set pending_file [dict get $options -pending]
if {![file readable $pending_file]} {
    verdict FAIL "pending list" "cannot read $pending_file"
} else {
    foreach line [read_lines $pending_file] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set key [lindex [regexp -inline {^\S+} $line] 0]
        if {[string first : $key] < 0 && [string match $prefix* $key]} {
            dict set pending $key [string trim [string range $line [string length $key] end]]
        }
    }
}

# STAGE
# Without -stage, the latest stage whose database the flow has saved is read.
set stages {3_place 4_cts 5_route final}
set stage [dict get $options -stage]
if {$stage eq ""} {
    foreach candidate $stages {
        if {[file exists $dir/$candidate.odb]} {
            set stage $candidate
        }
    }
}
if {$stage ni $stages} {
    verdict FAIL "$level stage" [expr {$stage eq "" ? "no saved stage in $dir" : "unknown stage $stage"}]
    puts "flow gate $level: [dict get $counts FAIL] failed"
    exit 1
}
set routed [expr {$stage in {5_route final}}]

if {$routed} {
    set reports {}
    foreach mode {func shift} {
        foreach corner {ss ff} {
            lappend reports ${stage}_${mode}_$corner.rpt
        }
    }
} else {
    set reports [list ${stage}_func.rpt ${stage}_shift.rpt]
}

# A report older than the database it was made from describes an earlier run.
proc older_than {file database} {
    expr {[file exists $database] && [file mtime $file] < [file mtime $database]}
}

# TIMING AND LAYOUT FIGURES
# Each check has its report line, whether the worst value is the lowest or the highest, and the
# value that fails.
set checks {
    setup                   {worst slack max}          lowest  negative
    hold                    {worst slack min}          lowest  negative
    unconstrained_endpoints {unconstrained endpoints}  highest positive
    unmatched_constraints   {unmatched constraints}    highest positive
    illegal_macros          {illegal macros}           highest positive
    unconnected_supplies    {unconnected supply pins}  highest positive
    open_supply_nets        {open supply nets}         highest positive
    unrouted_nets           {unrouted nets}            highest positive
}
set check_names [lmap {check label sense limit} $checks {set check}]
set worst [dict create]
set unread {}
foreach report $reports {
    set file $dir/$report
    if {![file readable $file]} {
        verdict FAIL "$level report $report" "missing"
        lappend unread {*}$check_names
        continue
    }
    if {[older_than $file $dir/$stage.odb]} {
        verdict FAIL "$level report $report" "older than $stage.odb"
    }
    set text [join [read_lines $file] "\n"]
    foreach {check label sense limit} $checks {
        if {$check eq "unrouted_nets" && !$routed} continue
        if {![regexp -line "^$label (\\S+)\$" $text line value] || ![string is double -strict $value]} {
            verdict FAIL "$level report $report" "no '$label' line"
            lappend unread $check
            continue
        }
        if {![dict exists $worst $check] ||
            ($sense eq "lowest" && $value < [lindex [dict get $worst $check] 0]) ||
            ($sense eq "highest" && $value > [lindex [dict get $worst $check] 0])} {
            dict set worst $check [list $value $report]
        }
    }
}

# ROUTER DRC
# The report holds one entry for each violation. It is written from the previous stage's database,
# so only that one can make it out of date.
if {$routed} {
    set file $dir/${stage}_drc.rpt
    set previous [lindex $stages [expr {[lsearch $stages $stage] - 1}]]
    if {![file readable $file]} {
        verdict FAIL "$level report ${stage}_drc.rpt" "missing"
        lappend unread drc
    } else {
        set text [join [read_lines $file] "\n"]
        set violations [regexp -all -line {^violation type:} $text]
        if {$violations == 0 && [string trim $text] ne ""} {
            verdict FAIL "$level report ${stage}_drc.rpt" "holds text but no violation entry"
            lappend unread drc
        } else {
            dict set worst drc [list $violations ${stage}_drc.rpt]
        }
        if {[older_than $file $dir/$previous.odb]} {
            verdict FAIL "$level report ${stage}_drc.rpt" "older than $previous.odb"
        }
    }
    lappend checks drc {router DRC violations} highest positive
    lappend check_names drc
}

# JUDGEMENT
set listed {}
foreach {check label sense limit} $checks {
    if {$check eq "unrouted_nets" && !$routed} continue
    set item "$level [string map {_ " " drc "router DRC"} $check]"
    set key $prefix$check
    if {$check in $unread} {
        verdict FAIL $item "not read from every report"
        lappend listed $key
        continue
    }
    lassign [dict get $worst $check] value report
    set detail [expr {$sense eq "lowest" ? "worst $value ps in $report" : "$value in $report"}]
    if {($limit eq "negative" && $value >= 0) || ($limit eq "positive" && $value <= 0)} {
        verdict PASS $item $detail
    } elseif {[dict exists $pending $key]} {
        verdict OPEN $item "$detail, pending as $key ([dict get $pending $key])"
        lappend listed $key
    } else {
        verdict FAIL $item "$detail, and $key is not in $pending_file"
    }
}

# Every row of this level must name a check that fails now.
foreach key [dict keys $pending] {
    set check [string range $key [string length $prefix] end]
    if {$check ni $check_names || ($check eq "unrouted_nets" && !$routed)} {
        verdict FAIL "pending $key" "no check of $level at $stage has this key"
    } elseif {$key ni $listed} {
        verdict FAIL "pending $key" "nothing fails under this row"
    }
}

puts [format "flow gate %s at %s: %d passed, %d open, %d failed" $level $stage \
    [dict get $counts PASS] [dict get $counts OPEN] [dict get $counts FAIL]]
exit [expr {[dict get $counts FAIL] > 0}]

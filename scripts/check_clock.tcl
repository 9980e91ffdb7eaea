# Clock insertion delay and skew of each cluster against the plan, from the clock report

set report_file $::env(CLOCK_REPORT)
set max_insertion 300.0
set max_skew 30.0

set report [open $report_file]
set lines [split [read $report] \n]
close $report

# The cluster table runs from its heading to the first blank line, and every row must parse.
set heading [lsearch -regexp $lines {^cluster\s+sinks\s+min\s+mean\s+max\s+skew$}]
if {$heading < 0} {
    error "$report_file: no cluster table"
}
set insertion_misses {}
set skew_misses {}
set clusters 0
foreach line [lrange $lines [expr {$heading + 1}] end] {
    if {$line eq ""} break
    if {![regexp {^(.+?)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)$} $line -> name sinks least mean most skew]} {
        error "$report_file: unparsed line '$line'"
    }
    incr clusters
    if {$mean > $max_insertion} {
        lappend insertion_misses "$name $mean ps"
    }
    if {$skew > $max_skew} {
        lappend skew_misses "$name $skew ps"
    }
}
if {!$clusters} {
    error "$report_file: empty cluster table"
}

set failed 0
foreach {name limit misses} [list clock_insertion $max_insertion $insertion_misses clock_skew $max_skew $skew_misses] {
    if {[llength $misses]} {
        puts "check $name: FAIL, [llength $misses] of $clusters clusters over $limit ps: [join $misses {, }]"
        set failed 1
    } else {
        puts "check $name: ok, $clusters clusters within $limit ps"
    }
}
exit $failed

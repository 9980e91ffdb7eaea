# Clock insertion delay and skew of each cluster against the plan, from the clock report

set report_file $::env(CLOCK_REPORT)
set max_insertion 300.0
set max_skew 30.0

# Each SRAM leads its pin registers by at least its hold (55 ps with the derate) and the hold
# uncertainty (8 ps), less their shortest clock-to-output (38 ps at FF), plus 7 ps of OCV on the
# two clock paths below the trunk node that they share (about 130 ps together at FF).
set min_sram_lead 32.0

# The input registers lead the other registers at SS by 32 ps routed, within 10 ps either way (see
# the specification, Clocking). At FF the lead is printed and not judged.
set input_lead 32.0
set input_lead_tolerance 10.0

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

# The SRAM table runs from its heading to the end, and every row must parse.
set heading [lsearch -regexp $lines {^cluster\s+sram\s+registers\s+early\s+count\s+pin$}]
if {$heading < 0} {
    error "$report_file: no SRAM table"
}
set lead_misses {}
set memories 0
foreach line [lrange $lines [expr {$heading + 1}] end] {
    if {$line eq ""} continue
    if {![regexp {^(.+?)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+(\d+)\s+(\S+)$} $line -> cluster sram registers early count pin]} {
        error "$report_file: unparsed line '$line'"
    }
    incr memories
    if {$early < $min_sram_lead} {
        lappend lead_misses "$pin $early ps"
    }
}
if {$memories != 16} {
    error "$report_file: $memories SRAMs in the SRAM table, 16 expected"
}
if {[llength $lead_misses]} {
    puts "check clock_sram_lead: FAIL, [llength $lead_misses] of 16 SRAMs lead their pin registers by under $min_sram_lead ps: [join $lead_misses {, }]"
} else {
    puts "check clock_sram_lead: ok, 16 SRAMs lead their pin registers by $min_sram_lead ps or more"
}

# The input branch table has one row, for core_clk.
set title [lsearch -inline -regexp $lines {^clock insertion delay and skew at \S+,}]
if {![regexp {^clock insertion delay and skew at (\S+),} $title -> corner]} {
    error "$report_file: no title line with the corner"
}
set heading [lsearch -regexp $lines {^clock\s+others\s+inputs\s+lead\s+furthest\s+count$}]
if {$heading < 0} {
    error "$report_file: no input branch table"
}
set row [lindex $lines [expr {$heading + 1}]]
if {![regexp {^core_clk\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+(\d+)$} $row -> others inputs lead furthest count]} {
    error "$report_file: unparsed line '$row'"
}
set input_failed 0
if {$corner ne "ss"} {
    puts "check clock_input_lead: not judged at $corner, $count input registers lead by $lead ps (furthest $furthest ps)"
} elseif {abs($lead - $input_lead) > $input_lead_tolerance} {
    puts "check clock_input_lead: FAIL, $count input registers lead by $lead ps, planned $input_lead ps within $input_lead_tolerance ps"
    set input_failed 1
} else {
    puts "check clock_input_lead: ok, $count input registers lead by $lead ps (furthest $furthest ps), planned $input_lead ps within $input_lead_tolerance ps"
}

# Port registers against B0's port-register limit, 5% of 888.8 ps, because B0 keeps A0's tree and
# can no longer move a clock pin. A0's own limit (46.3 ps) is sign-off's.
set max_port_skew 44.4
set heading [lsearch -regexp $lines {^clock\s+mean\s+ports\s+earliest\s+latest\s+furthest port register$}]
if {$heading < 0} {
    error "$report_file: no port register table"
}
set row [lindex $lines [expr {$heading + 1}]]
if {![regexp {^core_clk\s+([-\d.]+)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+(\S+)\s+([-+\d.]+)$} $row -> mean ports earliest latest pin distance]} {
    error "$report_file: unparsed line '$row'"
}
set port_failed [expr {abs($distance) > $max_port_skew}]
puts "check clock_port_skew: [expr {$port_failed ? "FAIL" : "ok"}], $ports port registers between $earliest and +$latest ps of the mean at $corner, limit $max_port_skew ps ($pin)"

set failed [expr {[llength $lead_misses] > 0 || $input_failed || $port_failed}]
foreach {name limit misses} [list clock_insertion $max_insertion $insertion_misses clock_skew $max_skew $skew_misses] {
    if {[llength $misses]} {
        puts "check $name: FAIL, [llength $misses] of $clusters clusters over $limit ps: [join $misses {, }]"
        set failed 1
    } else {
        puts "check $name: ok, $clusters clusters within $limit ps"
    }
}
exit $failed

# Hold-repair cells by the unit that launches and the unit that captures the path they delay

read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

proc is_hold_cell {inst} {
    regexp {^(eco_)?hold} [$inst getName]
}

# Repeaters and other top-level cells are named by kind, without their number.
proc unit_of {inst} {
    set name [$inst getName]
    if {[string first . $name] >= 0} {
        return [lindex [split $name .] 0]
    }
    set kind [regsub -all {[0-9_]+} $name {}]
    if {$kind eq ""} {
        return "top-level logic"
    }
    return $kind
}

# The port buffers are looked through, so that a port's chain counts once.
proc is_passed {inst} {
    expr {[is_hold_cell $inst] || [regexp {^(input|output)[0-9]+$} [$inst getName]]}
}

proc signal_net {inst direction} {
    foreach iterm [$inst getITerms] {
        if {$direction eq "in" && [$iterm isInputSignal]} { return [$iterm getNet] }
        if {$direction eq "out" && [$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return ""
}

# Launch: back through the chain of hold cells to its driver
proc launch_of {inst} {
    for {set step 0} {$step < 100} {incr step} {
        set net [signal_net $inst in]
        if {$net eq ""} { return "unconnected" }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            set bterm [lindex [$net getBTerms] 0]
            if {$bterm eq ""} { return "undriven" }
            return "port [regsub {\[.*} [$bterm getName] {}]"
        }
        if {![is_passed $driver]} { return [unit_of $driver] }
        set inst $driver
    }
    error "buffer chain longer than 100 cells at [$inst getName]"
}

# Capture: forward through the chain to its first load that is not a hold cell
proc capture_of {inst} {
    for {set step 0} {$step < 100} {incr step} {
        set net [signal_net $inst out]
        if {$net eq ""} { return "unconnected" }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set next [$iterm getInst]
            if {![is_passed $next]} break
        }
        if {$next eq ""} {
            set bterm [lindex [$net getBTerms] 0]
            if {$bterm eq ""} { return "unloaded" }
            return "port [regsub {\[.*} [$bterm getName] {}]"
        }
        if {![is_passed $next]} { return [unit_of $next] }
        set inst $next
    }
    error "buffer chain longer than 100 cells at [$inst getName]"
}

set counts [dict create]
set masters [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} continue
    incr total
    dict incr masters [[$inst getMaster] getName]
    dict incr counts "[launch_of $inst] -> [capture_of $inst]"
}

puts "hold cells $total in [$block getName]"
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
    puts [format "  %6d  %s" $count $master]
}
puts "by launch and capture unit"
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts [format "  %6d  %s" $count $pair]
}

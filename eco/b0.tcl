# Steps shared by the B0 timing ECO rounds

source flow/backend.tcl

# A threshold swap changes no wire, so every round is timed on the parasitics of A0's final database.
proc load_round {odb} {
    read_libraries
    read_db $::build_dir/$odb
    set_stage_rules
    set spef $::build_dir/a0.spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_constraints
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

proc instance_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc is_sequential {master_name} {
    regexp {^(SDF|DFF|ICG)} $master_name
}

# The same cell in another threshold flavour (R, L or SL), or NULL
proc flavour {master_name vt} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> base]} {
        return NULL
    }
    return [[ord::get_db] findMaster $base$vt]
}

proc least_hold {} {
    expr {min([lindex [slack_figures min ff] 0], [lindex [slack_figures min ss] 0])}
}

# Output pins on the SS paths that lack $margin of setup slack. The pins are taken out before any
# other timing query: a path object read after one crashed OpenROAD.
proc setup_path_outputs {margin} {
    set pins {}
    set paths [find_timing_paths -path_delay max -scenes ss -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                lappend pins $pin
            }
        }
    }
    return [lsort -unique $pins]
}

# One pass of gate swaps to SLVT on the paths that lack $margin. Registers and clock cells keep
# their flavour, and so does a gate whose short paths have less than $hold_guard of hold slack.
proc swap_gates {margin hold_guard} {
    set swaps {}
    set held 0
    foreach pin [setup_path_outputs $margin] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst eq "NULL"} continue
        set master_name [[$inst getMaster] getName]
        if {[is_sequential $master_name] || ![regexp {_(R|L)$} $master_name]} continue
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
        set faster [flavour $master_name SL]
        if {$faster eq "NULL"} continue
        if {[get_property $pin slack_min] < $hold_guard} {
            incr held
            continue
        }
        lappend swaps $inst $faster
    }
    foreach {inst faster} $swaps {
        $inst swapMaster $faster
    }
    return [list [expr {[llength $swaps] / 2}] $held]
}

# Hold repair by undoing
# Every cell that this round changed on a hold path under $floor at FF or SS takes its start
# master back, until no such path holds a changed cell.
proc restore_hold {floor masters} {
    set restored 0
    while 1 {
        set cells {}
        foreach corner {ff ss} {
            set paths [find_timing_paths -path_delay min -scenes $corner -slack_max $floor \
                -group_path_count 100000 -endpoint_path_count 1]
            foreach path $paths {
                foreach point [get_property $path points] {
                    lappend cells [get_cells -of_objects [get_property $point pin]]
                }
            }
        }
        set undo {}
        foreach cell [lsort -unique $cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {$inst eq "NULL"} continue
            set start [dict get $masters [$inst getName]]
            if {[[$inst getMaster] getName] ne $start} {
                lappend undo $inst $start
            }
        }
        if {![llength $undo]} break
        foreach {inst start} $undo {
            $inst swapMaster [[ord::get_db] findMaster $start]
            incr restored
        }
    }
    return $restored
}

# Bad-input case
# ECO_CASE names a case from tests/cases/eco_b0. It damages the database after the round's own
# hold repair, so that both the hold floor and the swap guard below meet it.
proc apply_case {} {
    if {[info exists ::env(ECO_CASE)]} {
        source $::env(ECO_CASE)
    }
}

# Guard
# Every change since $masters must be a swap between flavours of one cell, with nothing added or
# removed.
proc check_swaps_only {masters round} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            error "$round added $name"
        }
        set before [[ord::get_db] findMaster [dict get $masters $name]]
        set after [$inst getMaster]
        if {[$before getName] eq [$after getName]} continue
        regsub {_ASAP7_75t_(R|L|SL)$} [$before getName] {} before_cell
        regsub {_ASAP7_75t_(R|L|SL)$} [$after getName] {} after_cell
        if {$before_cell ne $after_cell || [$before getWidth] != [$after getWidth]} {
            error "$round changed $name from [$before getName] to [$after getName]"
        }
    }
    set removed [expr {[dict size $masters] - [llength [$block getInsts]]}]
    if {$removed} {
        error "$round removed $removed instances"
    }
}

# Touched cells
# reports/ROUND_changes.txt lists every cell that differs from A0 after the round (name, A0's
# master or 'added', new master). It starts from the previous round's list, so a cell counts once however
# often it changes, and drops out if it returns to A0's master.
proc record_changes {round previous masters} {
    set changes [dict create]
    if {$previous ne ""} {
        set file [open $::build_dir/reports/${previous}_changes.txt]
        foreach line [split [string trim [read $file]] \n] {
            if {$line ne ""} {
                dict set changes [lindex $line 0] [lrange $line 1 2]
            }
        }
        close $file
    }
    set in_round 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [[$inst getMaster] getName]
        if {[regexp {^(FILLER|DECAP)} $now]} continue
        set before [expr {[dict exists $masters $name] ? [dict get $masters $name] : "added"}]
        if {$now eq $before} continue
        incr in_round
        set original [expr {[dict exists $changes $name] ? [lindex [dict get $changes $name] 0] : $before}]
        if {$now eq $original} {
            dict unset changes $name
        } else {
            dict set changes $name [list $original $now]
        }
    }
    set registers 0
    set file [open $::build_dir/reports/${round}_changes.txt w]
    foreach name [lsort [dict keys $changes]] {
        lassign [dict get $changes $name] original now
        puts $file [list $name $original $now]
        if {[is_sequential $original]} {
            incr registers
        }
    }
    close $file
    return [list $in_round [dict size $changes] $registers]
}

# Cells apart from taps and fill, as in the area summary
proc cell_count {} {
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
        incr cells
    }
    return $cells
}

proc round_summary {round previous masters title} {
    lassign [record_changes $round $previous $masters] in_round total registers
    set cells [cell_count]
    summary_open $round
    summary_line "$title, core_clk period $::env(CORE_PERIOD) ps"
    timing_summary
    area_summary
    summary_line [format "cells changed in the round %d; changed from A0 %d (%d registers), %.2f%% of %d cells" \
        $in_round $total $registers [expr {100.0 * $total / $cells}] $cells]
    summary_close
}

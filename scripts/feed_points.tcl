# Supply feed points on the M9 pins, printed as the [power] sources of the sign-off configuration
#
# The chip's straps above the block cross every M9 pin at a quarter and at three quarters of the
# die height, and each crossing is one feed point (see the integration notes, Power).

read_db $::env(FEED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set rows [list [expr {[$die yMin] + 0.25 * [$die dy]}] [expr {[$die yMin] + 0.75 * [$die dy]}]]

foreach net_name {VDD VSS} {
    set centres {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            if {[$box yMin] > [lindex $rows 0] || [$box yMax] < [lindex $rows 1]} {
                error "$net_name: an M9 strap at x [expr {[$box xMin] / double($dbu)}] misses a feed row"
            }
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    if {![llength $centres]} {
        error "$net_name: no M9 strap"
    }
    set points {}
    foreach x [lsort -integer -unique $centres] {
        foreach y $rows {
            lappend points [format {["M9", %.3f, %.3f]} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
    puts "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
}

# Constraints of one mode on the placed design: read without warnings, nothing left unconstrained

source flow/load.tcl
set ::env(FLOW_CORNERS) ss
read_libraries
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}

set problems {}
if {[catch {read_constraints} message]} {
    lappend problems $message
} else {
    # OpenSTA passes no rising edge through a clock gate whose SE is held at 1, which would leave
    # every gated register of shift mode unclocked here. The check therefore times test_mode as a
    # core_clk input in that mode; sign-off times the gated registers itself.
    set sdc_text [read [set sdc_channel [open $sdc_file]]]
    close $sdc_channel
    set unclocked_inputs {core_rst_n evt_rst_n}
    if {[regexp {set_case_analysis 1 \[get_ports test_mode\]} $sdc_text]} {
        unset_case_analysis [get_ports test_mode]
        set_input_delay 0 -clock core_clk [get_ports test_mode]
    }

    # The reset pins carry no input delay on purpose: they are bounded by set_max_delay alone.
    tee -variable setup_log -quiet [list check_setup -verbose -no_input_delay -no_output_delay \
        -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]
    set listing 0
    foreach line [split $setup_log \n] {
        if {[regexp {^Warning: (.*)$} $line -> text]} {
            set listing [regexp {input ports? missing set_input_delay} $text]
            if {!$listing} {
                lappend problems $text
            }
        } elseif {$listing && [regexp {^\s+(\S+)$} $line -> port] && $port ni $unclocked_inputs} {
            lappend problems "input $port has no input delay"
        } elseif {!$listing && [regexp {^\s+(\S+)$} $line -> item]} {
            lappend problems "  $item"
        }
    }
}

if {[llength $problems]} {
    puts "check constraints $sdc_file: FAIL"
    foreach problem [lrange $problems 0 19] {
        puts "  $problem"
    }
    exit 1
}
puts "check constraints $sdc_file: ok"

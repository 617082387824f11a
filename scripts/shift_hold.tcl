# Shift-mode hold per scan group at one corner, between registers
#
# Inputs by environment: FLOW_INPUT (database), SHIFT_HOLD_CORNER (slow or fast) and
# SHIFT_HOLD_REPORT (report file). Routed wires are extracted, placed ones estimated.
# Every group must meet hold. Port paths are left to sign-off's timing, which holds them
# to the board's figures.

# One corner a session, because a session with both corners loaded mixes their latencies.
if {![info exists ::env(SHIFT_HOLD_CORNER)] || $::env(SHIFT_HOLD_CORNER) ni {slow fast}} {
    error "shift_hold: SHIFT_HOLD_CORNER must be slow or fast"
}
set corner $::env(SHIFT_HOLD_CORNER)
set ::env(FLOW_CORNERS) $corner
set ::env(FLOW_SDC) [file join [file dirname [info script]] .. constraints shift.sdc]
source [file join [file dirname [info script]] .. flow setup.tcl]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] parasitics.tcl]
set routed [load_parasitics [file rootname $::env(SHIFT_HOLD_REPORT)].spef]

set out [open $::env(SHIFT_HOLD_REPORT) w]
proc say {text} {
    puts $::out $text
    puts $text
}
say "Shift-mode hold by capturing group, $corner corner, [expr {$routed ? "extracted" : "placement"}] parasitics, [file tail $::env(FLOW_INPUT)]"
say [format "%-18s %10s %12s  %s" clock endpoints "worst ns" endpoint]

# the sample and host flops shift with groups 0 and 3 through gates of their own
set launch [all_registers -clock_pins]
set failures {}
foreach clock {test_group0 test_group1 test_group2 test_group3 test_sample_group test_host_group} {
    set endpoints [all_registers -edge_triggered -data_pins -clock [get_clocks $clock]]
    if {![llength $endpoints]} {
        error "shift_hold: no register on $clock"
    }
    set paths [find_timing_paths -path_delay min -from $launch -to $endpoints -group_path_count 1]
    if {![llength $paths]} {
        error "shift_hold: no hold path found into $clock"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set pin [get_full_name [get_property $path endpoint]]
    say [format "%-18s %10d %12.3f  %s" $clock [llength $endpoints] $slack $pin]
    if {$slack < 0} {
        lappend failures [format "%s misses hold by %.3f ns at %s" $clock [expr {-$slack}] $pin]
    }
}
foreach failure $failures {
    say "FAIL $failure"
}
close $out
if {[llength $failures]} {
    error "shift_hold: [llength $failures] groups miss hold at the $corner corner"
}
puts "shift_hold: PASS at the $corner corner"

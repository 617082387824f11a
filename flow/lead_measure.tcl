# SRAM clock leads on extracted wires, with the slow corner alone
#
# With both corners loaded, a group's generated clock takes latency from both, and a
# lead read that way was 0.1 ns off the one-corner figure that the clock report and
# sign-off's timing see. The ECO stage therefore measures each round in a session of
# its own. Inputs by environment: FLOW_INPUT (database), LEAD_SPEF (extraction file)
# and LEAD_REPORT. The report has one line a SRAM (instance, lead and its registers'
# mean latency in ns), the core clock sinks within 0.04 ns of the earliest, and a last
# line with the spread over every core clock sink. With ECO_SKEW_STEPS=1 (the parts of
# release 1.6) the early sinks are those within 0.1 ns of the earliest (SRAM clock pins
# among them, which the skew steps leave alone), and those within 0.06 ns of the latest
# are listed too.

set ::env(FLOW_CORNERS) slow
set skew_steps [expr {[info exists ::env(ECO_SKEW_STEPS)] && $::env(ECO_SKEW_STEPS) eq "1"}]
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] extraction.tcl]
source [file join [file dirname [info script]] sram_lead.tcl]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_extracted $::env(LEAD_SPEF)

# latency of the rising core clock, midway between early and late
proc latency {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp {\(clk_group\d \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "lead_measure: no rising core clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

set out [open $::env(LEAD_REPORT) w]
foreach {name sram_pins registers} [sram_clocking] {
    set sum 0.0
    foreach pin $registers {
        set sum [expr {$sum + [latency $pin]}]
    }
    set mean [expr {$sum / [llength $registers]}]
    puts $out [format "%s %.4f %.4f" $name [expr {$mean - [latency [lindex $sram_pins 0]]}] $mean]
}

# every register on the four core groups and every SRAM clock pin
set sinks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name =~ A*_CLK"]
foreach clock {clk_group0 clk_group1 clk_group2 clk_group3} {
    lappend sinks {*}[all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]]
}
set latencies [lmap pin $sinks { latency $pin }]
set least [tcl::mathfunc::min {*}$latencies]
set most [tcl::mathfunc::max {*}$latencies]
foreach pin $sinks time $latencies {
    if {$time < $least + ($skew_steps ? 0.1 : 0.04)} {
        puts $out [format "early %s %.4f" [get_full_name $pin] $time]
    }
    if {$skew_steps && $time > $most - 0.06} {
        puts $out [format "late %s %.4f" [get_full_name $pin] $time]
    }
}
puts $out [format "skew %.4f %.4f %.4f" [expr {$most - $least}] $least $most]
close $out

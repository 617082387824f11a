# Core clock insertion from the clk pad and skew over every clk sink, at the slow corner
#
# Inputs by environment: FLOW_INPUT (database), FLOW_SDC (functional mode),
# CLOCK_REPORT (report file), and the limits CLOCK_MAX_INSERTION (default 3.5 ns),
# CLOCK_MAX_SKEW (0.6 ns) and CLOCK_SRAM_LEAD ("0.2 0.3" ns).

set ::env(FLOW_CORNERS) slow
source [file join [file dirname [info script]] .. flow setup.tcl]

proc limit {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set max_insertion [limit CLOCK_MAX_INSERTION 3.5]
set max_skew [limit CLOCK_MAX_SKEW 0.6]
lassign [limit CLOCK_SRAM_LEAD {0.2 0.3}] least_lead most_lead

# Port budgets in the SDC follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] parasitics.tcl]
set routed [load_parasitics [file rootname $::env(CLOCK_REPORT)].spef]

# Latency of the rising clk edge at a pin, midway between the early and late
# arrival, so the 5% derates cancel and the figure is the tree's own.
proc latency {pin clock} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "clock_report: no rising $clock arrival at [get_full_name $pin]"
    }
    list [expr {($early + $late) / 2}] $late
}

set groups {clk_group0 clk_group1 clk_group2 clk_group3}
set registers {}
foreach clock $groups {
    foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]] {
        lappend registers $pin $clock
    }
}
set srams {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name =~ A*_CLK"] {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp {\((clk_group\d) \^\)} $text -> clock]} {
        error "clock_report: [get_full_name $pin] is on no core group clock"
    }
    lappend srams $pin $clock
}
if {![llength $registers]} {
    error "clock_report: no register on the core clock"
}
if {[llength $srams] != 32} {
    error "clock_report: [expr {[llength $srams] / 2}] SRAM clock pins found, where 8 SRAMs have 16"
}

set out [open $::env(CLOCK_REPORT) w]
proc say {text} {
    puts $::out $text
    puts $text
}
say "Core clock from the clk pad, slow corner, [expr {$routed ? "extracted" : "placement"}] parasitics"
say [format "%-12s %8s %10s %10s %10s %10s" group sinks "least ns" "most ns" "late ns" "skew ns"]

# registers by group
set all {}
set worst_late 0.0
set by_group {}
foreach {pin clock} $registers {
    lassign [latency $pin $clock] mid late
    dict lappend by_group $clock $mid
    lappend all $mid
    set worst_late [expr {max($worst_late, $late)}]
    set name [get_full_name $pin]
    dict set register_latency [string range $name 0 [string last / $name]-1] $mid
}
foreach clock $groups {
    set values [dict get $by_group $clock]
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    say [format "%-12s %8d %10.3f %10.3f %10s %10.3f" $clock [llength $values] $least $most "" [expr {$most - $least}]]
}

# SRAM clock pins against the registers at their read data
say ""
say [format "%-40s %10s %12s %10s" "SRAM clock pin" "ns" "registers ns" "lead ns"]
set lead_misses {}
set sram_values {}
foreach {pin clock} $srams {
    lassign [latency $pin $clock] mid late
    lappend sram_values $mid
    set worst_late [expr {max($worst_late, $late)}]
    set name [get_full_name $pin]
    set wrapper [join [lrange [split $name .] 0 1] .]
    set theirs {}
    dict for {register value} $register_latency {
        if {[string match "$wrapper.read_data*" $register]} {
            lappend theirs $value
        }
    }
    if {![llength $theirs]} {
        error "clock_report: no read data register found for $name"
    }
    set mean [expr {[tcl::mathop::+ {*}$theirs] / [llength $theirs]}]
    set lead [expr {$mean - $mid}]
    say [format "%-40s %10.3f %12.3f %10.3f" $name $mid $mean $lead]
    if {$lead < $least_lead - 1e-9 || $lead > $most_lead + 1e-9} {
        lappend lead_misses [format "%s leads its registers by %.3f ns, outside %s to %s" $name $lead $least_lead $most_lead]
    }
}

# every clk sink, SRAM pins included
set every [concat $all $sram_values]
set skew [expr {[tcl::mathfunc::max {*}$every] - [tcl::mathfunc::min {*}$every]}]

# Insertion counts from the clk pad's outside pin. The latencies above also hold the
# board's drive into the pad, which the board and not the chip sets.
lassign [latency [get_pins u_pad_clk.u_cell/pad] clk] pad_mid pad_late
set insertion [expr {[tcl::mathfunc::max {*}$every] - $pad_mid}]
set worst_late [expr {$worst_late - $pad_late}]
say ""
say [format "clk pad pin %.3f ns (late %.3f ns) after the board's clock edge" $pad_mid $pad_late]
say [format "insertion %.3f ns (late %.3f ns) from the clk pad, limit %s ns" $insertion $worst_late $max_insertion]
say [format "skew      %.3f ns over %d sinks, limit %s ns" $skew [llength $every] $max_skew]

set failures $lead_misses
if {$insertion > $max_insertion} {
    lappend failures [format "insertion %.3f ns is over %s ns" $insertion $max_insertion]
}
if {$skew > $max_skew} {
    lappend failures [format "skew %.3f ns is over %s ns" $skew $max_skew]
}
foreach failure $failures {
    say "FAIL $failure"
}
close $out
if {[llength $failures]} {
    error "clock_report: [llength $failures] targets missed"
}
puts "clock_report: PASS"

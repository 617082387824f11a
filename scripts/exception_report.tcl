# Endpoints that one mode's exceptions and case analysis take out of plain timing
#
# Besides the inputs of report_session.tcl: EXCEPTION_REPORT (report file). The counts
# also go to EXCEPTION_REPORT with .tsv in place of .rpt, for the summary.
#
# Path exceptions are recorded with their SDC line and held back while the constraints
# are read. Delay limits go in first, since they give unclocked ports their paths. Each
# exception then counts the endpoints of the paths it matches, early and late, before
# any false path or multicycle applies. Sign-off counts its excepted endpoints so, and an
# endpoint under a bound and a hold cut counts twice there. The classes count it once.

source [file join [file dirname [info script]] report_session.tcl]

set held_back {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set recorded {set_case_analysis set_disable_timing set_logic_zero set_logic_one set_logic_dc}
set calls {}

# file:line of the innermost constraint line that led to a call
proc call_site {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [dict exists $frame file]
            && [string match $::constraints_folder/* [dict get $frame file]]} {
            return constraints/[file tail [dict get $frame file]]:[dict get $frame line]
        }
    }
    return "(no constraint line)"
}

proc record {command args} {
    lappend ::calls [list $command [call_site] $args]
    if {$command ni $::held_back} {
        ::real_$command {*}$args
    }
}

foreach command [concat $held_back $recorded] {
    rename ::$command ::real_$command
    interp alias {} ::$command {} ::record $command
}

cd $root
uplevel #0 [list source $sdc_file]
set_propagated_clock [all_clocks]

set report $::env(EXCEPTION_REPORT)
start_report $report "Excepted endpoints of medll_chip, $mode mode, $corner corner"
append_text $report "Parasitics: [load_report_parasitics [file rootname $report].spef]"

proc endpoint_names {side args} {
    set names {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 {*}$args] {
        dict set names [get_full_name [$end pin]] [$end pin]
    }
    return $names
}

# the -from, -through and -to options of an exception, or one per group pair
proc path_filters {command arguments} {
    set filter {}
    set groups {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {[regexp {^-(rise_|fall_)?(from|through|to)$} $word]} {
            lappend filter $word [lindex $arguments [incr at]]
        } elseif {$word in {-group -comment -name}} {
            if {$word eq "-group"} {
                lappend groups [lindex $arguments $at+1]
            }
            incr at
        }
    }
    if {$command ne "set_clock_groups"} {
        return [list $filter]
    }
    if {[llength $groups] == 1} {
        set named [lmap clock [get_clocks [lindex $groups 0]] { get_name $clock }]
        lappend groups [lmap clock [all_clocks] { if {[get_name $clock] in $named} continue; set clock }]
    }
    set filters {}
    foreach one $groups {
        foreach other $groups {
            if {$one ne $other} {
                lappend filters [list -from $one -to $other]
            }
        }
    }
    return $filters
}

proc replay {commands} {
    foreach call $::calls {
        lassign $call command site arguments
        if {$command in $commands} {
            ::real_$command {*}$arguments
        }
    }
}

set before_late [endpoint_names max]
set before_early [endpoint_names min]

replay {set_max_delay set_min_delay}
set bounded_late [endpoint_names max]
set bounded_early [endpoint_names min]

# endpoints matched by each exception
set covers {}
set rows {}
foreach call $calls {
    lassign $call command site arguments
    if {$command ni $held_back} continue
    set names {}
    foreach filter [path_filters $command $arguments] {
        set names [dict merge $names [endpoint_names min_max {*}$filter]]
    }
    set side [expr {"-hold" in $arguments && "-setup" ni $arguments ? "hold" : "-setup" in $arguments && "-hold" ni $arguments ? "setup" : "both"}]
    lappend covers [list $command $site $side $names]
    lappend rows [list $command $site $side [dict size $names]]
}

replay {set_false_path set_multicycle_path set_clock_groups}
set after_late [endpoint_names max]
set after_early [endpoint_names min]

# each endpoint once, in the first class that holds it
proc constant {pin} {
    expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict lappend clock_pins [get_full_name [$pin instance]] $pin
}
proc clock_state {pin} {
    set instance [get_full_name [$pin instance]]
    if {![dict exists $::clock_pins $instance]} {
        return other
    }
    set states [lmap clock [dict get $::clock_pins $instance] {
        expr {[sta::pin_sim_logic_value $clock] in {0 1} ? "held" : [sta::is_clock $clock] ? "running" : "unclocked"}
    }]
    if {"running" in $states} {
        return running
    }
    if {"held" in $states} {
        return held
    }
    return unclocked
}

# every timing endpoint, with the register inputs and outputs that constants take out
set everything {}
foreach pin [concat [sta::endpoints] [all_registers -data_pins]] {
    dict set everything [get_full_name $pin] $pin
}
set ports [[sta::top_instance] pin_iterator]
while {[$ports has_next]} {
    set pin [$ports next]
    if {[sta::pin_direction $pin] in {output tristate bidirect}} {
        dict set everything [get_full_name $pin] $pin
    }
}
$ports finish
foreach names [list $before_late $before_early $bounded_late $bounded_early] {
    set everything [dict merge $everything $names]
}

# the exception lines that match paths to an endpoint, and their kinds by command and side
proc matching {name} {
    set sites {}
    set kinds {}
    foreach cover $::covers {
        lassign $cover command site side names
        if {[dict exists $names $name]} {
            lappend sites $site
            dict set kinds [expr {$side eq "both" ? $command : "$command -$side"}] 1
        }
    }
    return [list $sites [lsort [dict keys $kinds]]]
}

proc tied {pin} {
    expr {[constant $pin] || (![$pin is_top_level_port] && [clock_state $pin] eq "held")}
}

set classes {}
set class_sites {}
set class_examples {}
set states {held "clock held by case analysis" unclocked "register input, unclocked"
    running "register input, clocked, no path reaches it" other "gate or macro pin, no timed path"}
dict for {name pin} $everything {
    set late [dict exists $after_late $name]
    set early [dict exists $after_early $name]
    lassign [matching $name] sites kinds
    if {[constant $pin]} {
        set class "constant (case analysis or tie cells)"
    } elseif {[llength $kinds]} {
        set left [expr {$late && $early ? "setup and hold timed" : $late ? "setup timed, no hold" : $early ? "hold timed, no setup" : "untimed"}]
        set class "[join $kinds " + "]; $left"
    } elseif {$late || $early} {
        set class [expr {$late && $early ? "timed, no exception" : $late ? "timed, no exception, setup only" : "timed, no exception, hold only"}]
    } elseif {[$pin is_top_level_port]} {
        set class "port, untimed"
    } else {
        set class [dict get $states [clock_state $pin]]
    }
    dict incr classes $class
    foreach site $sites {
        dict set class_sites $class $site 1
    }
    if {![dict exists $class_examples $class] || [llength [dict get $class_examples $class]] < 2} {
        dict lappend class_examples $class $name
    }
}

# Case analysis: the pins freed when one line is taken back, then those that tie cells hold alone.
set tied_pins [lmap pin [dict values $everything] { if {![tied $pin]} continue; set pin }]
set case_rows {}
foreach call $calls {
    lassign $call command site arguments
    if {$command ne "set_case_analysis"} continue
    unset_case_analysis [lindex $arguments 1]
    set freed [llength [lmap pin $tied_pins { if {[tied $pin]} continue; set pin }]]
    real_set_case_analysis {*}$arguments
    lappend case_rows [list $command $site [lindex $arguments 0] $freed]
}
foreach call $calls {
    lassign $call command site arguments
    if {$command eq "set_case_analysis"} {
        unset_case_analysis [lindex $arguments 1]
    }
}
set by_cells [llength [lmap pin $tied_pins { if {![tied $pin]} continue; set pin }]]
replay {set_case_analysis}

# report and table
set out [open [file rootname $report].tsv w]
set lines [list "" "Endpoints matched by each path exception, early and late, before false paths and multicycles" \
    [format "%-20s %-34s %-6s %9s" command "line" side endpoints]]
set total 0
foreach row $rows {
    lassign $row command site side count
    lappend lines [format "%-20s %-34s %-6s %9d" $command $site $side $count]
    puts $out [join [list covers $mode $command $site $side $count] \t]
    incr total $count
}
lappend lines [format "%-20s %-34s %-6s %9d" total "" "" $total]
puts $out [join [list covers_total $mode $total] \t]
puts $out [join [list timed $mode [dict size $after_late]] \t]
lappend lines "" "Endpoints with a late path after every exception (sign-off's timed endpoints): [dict size $after_late]"
lappend lines "Endpoints with an early path after every exception: [dict size $after_early]"

lappend lines "" "Endpoints by class, each counted once ([dict size $everything] endpoints and register inputs in all)"
foreach class [lsort [dict keys $classes]] {
    set sites [expr {[dict exists $class_sites $class] ? [join [lsort -dictionary [dict keys [dict get $class_sites $class]]] " "] : ""}]
    lappend lines [format "%8d  %s" [dict get $classes $class] $class]
    if {$sites ne ""} {
        lappend lines "          lines: $sites"
    }
    lappend lines "          for example [join [dict get $class_examples $class] ", "]"
    puts $out [join [list class $mode $class [dict get $classes $class] $sites] \t]
}

lappend lines "" "Case analysis: endpoints that are constant or clock-held only through each line\
    ([llength $tied_pins] constant or clock-held in all)" [format "%-20s %-34s %-6s %9s" command "line" value endpoints]
foreach row $case_rows {
    lassign $row command site value count
    lappend lines [format "%-20s %-34s %-6s %9d" $command $site $value $count]
    puts $out [join [list case $mode $site $value $count] \t]
}
lappend lines [format "%-20s %-34s %-6s %9d" "tie cells alone" "" "" $by_cells]
lappend lines [format "%-20s %-34s %-6s %9d" "case analysis" "(any line)" "" [expr {[llength $tied_pins] - $by_cells}]]
puts $out [join [list tied $mode [llength $tied_pins] $by_cells] \t]

lappend lines "" "Other constraints that take arcs or pins out of timing (not counted above)"
set others [lmap call $calls { if {[lindex $call 0] in {set_case_analysis} || [lindex $call 0] in $held_back} continue; set call }]
foreach call $others {
    lassign $call command site arguments
    lappend lines [format "%-20s %-34s %d objects" $command $site [llength [lindex $arguments end]]]
    puts $out [join [list other $mode $command $site] \t]
}
if {![llength $others]} {
    lappend lines "none (no set_disable_timing, set_logic_zero, set_logic_one or set_logic_dc in this mode)"
}
close $out
append_text $report [join $lines \n]
puts "exception_report: $mode written to $report"

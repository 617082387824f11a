# Handoff timing of one mode at one corner: slack by path group, worst paths, electrical checks
#
# Besides the inputs of report_session.tcl: TIMING_REPORT (report file). The worst
# figures and paths also go to TIMING_REPORT with .tsv in place of .rpt, for the summary.

source [file join [file dirname [info script]] report_session.tcl]

read_sdc $sdc_file
set_propagated_clock [all_clocks]

set report $::env(TIMING_REPORT)
set table [file rootname $report].tsv
start_report $report "Timing of medll_chip, $mode mode, $corner corner"
set source [load_report_parasitics [file rootname $report].spef]
append_text $report "Parasitics: $source"
set annotation [sta::redirect_string_begin; report_parasitic_annotation; sta::redirect_string_end]
append_text $report [string trim $annotation]

# every endpoint's worst path, gathered by path group
proc gather {side} {
    set groups {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set group [$end path_group_name]
        set slack [get_property $end slack]
        if {![dict exists $groups $group]} {
            dict set groups $group [list $slack 0.0 0 0]
        }
        lassign [dict get $groups $group] worst total failing count
        if {$slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
        dict set groups $group [list $worst $total $failing [incr count]]
    }
    return $groups
}

set setup_groups [gather max]
set hold_groups [gather min]
if {![dict size $setup_groups] || ![dict size $hold_groups]} {
    error "timing_report: no setup or no hold path in $mode at $corner"
}

set lines [list "" "Slack by path group (ns; TNS sums the failing endpoints' slack)" \
    [format "%-18s %9s %9s %8s %8s   %9s %9s %8s %8s" group "setup" "TNS" failing timed "hold" "TNS" failing timed]]
foreach group [lsort -unique [concat [dict keys $setup_groups] [dict keys $hold_groups]]] {
    set row [format "%-18s" $group]
    foreach groups [list $setup_groups $hold_groups] {
        if {[dict exists $groups $group]} {
            lassign [dict get $groups $group] worst total failing count
            append row [format " %9.4f %9.4f %8d %8d  " $worst $total $failing $count]
        } else {
            append row [format " %9s %9s %8s %8s  " - - - -]
        }
    }
    lappend lines [string trimright $row]
}
append_text $report [join $lines \n]

# The worst three paths of each side, to three different endpoints, whatever their group.
set out [open $table w]
foreach {side word} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
    set ends [lrange [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]] 0 2]
    append_text $report "\nWorst three $word paths\n"
    set rank 0
    foreach pair $ends {
        lassign $pair slack end
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        set group [$end path_group_name]
        puts $out [join [list path $mode $corner $word [incr rank] $start $finish $group [format %.4f $slack]] \t]
        report_checks -path_delay $side -from [get_property $end startpoint] -to [get_property $end endpoint] \
            -path_group $group -group_path_count 1 -endpoint_path_count 1 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 4 -no_line_splits >> $report
    }
    if {$rank < 3} {
        append_text $report "Only $rank $word paths found."
    }
    set worst [lindex $ends 0]
    puts $out [join [list worst $mode $corner $word [format %.4f [lindex $worst 0]] [[lindex $worst 1] path_group_name] \
        [get_full_name [get_property [lindex $worst 1] endpoint]]] \t]
}

# scan_en in capture mode, against the scan protocol's two-cycle multicycle
if {$mode eq "capture"} {
    append_text $report "\nPaths from scan_en (two test_clk periods by the scan protocol)"
    foreach {side word} {max setup min hold} {
        set ends [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
        if {![llength $ends]} {
            error "timing_report: no $word path from scan_en in capture mode at $corner"
        }
        lassign [lindex [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]] 0] slack end
        set finish [get_full_name [get_property $end endpoint]]
        append_text $report [format "%-6s %6d endpoints, worst %.4f ns at %s" $word [llength $ends] $slack $finish]
        puts $out [join [list scan_en $mode $corner $word [llength $ends] [format %.4f $slack] $finish] \t]
    }
}

# slew, capacitance and fanout: every violator, then the worst pin of each
append_text $report "\nSlew, capacitance and fanout limits"
set counts [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
append_text $report [join [lmap {kind count} $counts { format "%-12s %6d violators" $kind $count }] \n]
foreach {kind count} $counts {
    puts $out [join [list electrical $mode $corner $kind $count] \t]
}
set violators [sta::redirect_string_begin; report_check_types -max_slew -max_capacitance -max_fanout -violators \
    -digits 4 -no_line_splits; sta::redirect_string_end]
set failing [regexp -all -line {^\S+.*\(VIOLATED\)$} $violators]
set on_pads [regexp -all -line {^\S+\.u_cell/pad\s.*\(VIOLATED\)$} $violators]
append_text $report "Of the $failing violations, $on_pads are on pad cells' outer pins (.u_cell/pad), which drive\
    the board's load and which sign-off's configuration lists as macro pins."
append_text $report "\nViolators\n[string trim $violators]"
append_text $report "\nWorst pins"
report_check_types -max_slew -max_capacitance -max_fanout -max_count 3 -digits 4 -no_line_splits >> $report
close $out
puts "timing_report: $mode $corner written to $report"

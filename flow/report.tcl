# Timing and utilization at the slow corner

source [file join [file dirname [info script]] setup.tcl]

set reports $::env(FLOW_REPORTS)
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/hold_paths.rpt
report_worst_slack -max -digits 3 > $reports/slack.rpt
report_worst_slack -min -digits 3 >> $reports/slack.rpt
report_tns -digits 3 >> $reports/slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_design_area > $reports/area.rpt

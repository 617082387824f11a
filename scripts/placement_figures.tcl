# Figures of a placed design for comparing placements: setup on placement wires,
# then global routing's wire length and overflow with the flow's layer adjustments.
# FLOW_INPUT names the placed database and PLACEMENT_REPORT the report.

source [file join [file dirname [info script]] .. flow setup.tcl]

set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
estimate_parasitics -placement
set out [open $::env(PLACEMENT_REPORT) w]
puts $out "placement $::env(FLOW_INPUT)"
proc setup_line {wires} {
    with_output_to_variable worst {report_worst_slack -max -digits 3}
    with_output_to_variable total {report_tns -digits 3}
    format "%s, %s (%s wires, func, slow)" [string trim $worst] [string trim $total] $wires
}
puts $out [setup_line placement]

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file [file rootname $::env(PLACEMENT_REPORT)]_congestion.rpt
estimate_parasitics -global_routing
puts $out [setup_line global-route]
with_output_to_variable lengths {report_wire_length -global_route -summary}
puts $out [string trim $lengths]
close $out

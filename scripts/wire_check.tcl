# Wire model check: global-route estimate and func setup on a repaired database
#
# Run from the repository with FLOW_INPUT, FLOW_SDC, FLOW_THREADS and FLOW_CORNERS as for
# a stage, FLOW_WIRE_MODEL for the model under test (empty for the platform's) and
# WIRE_CHECK_OUT for the output prefix. With WIRE_CHECK_LENGTHS set to placement or
# global the session instead writes estimates at 1 fF per um, which scripts/wire_fit.py
# reads as the estimate's lengths. Nets that are constant in the mode get no estimate.

set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir setup.tcl]
set out $::env(WIRE_CHECK_OUT)
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# Estimated lengths
#
# The placement estimate is written once, the global-route estimate once per layer
# with only that layer priced.
if {[info exists ::env(WIRE_CHECK_LENGTHS)]} {
    set_propagated_clock [all_clocks]
    if {$::env(WIRE_CHECK_LENGTHS) eq "placement"} {
        set_wire_rc -signal -resistance 0.001 -capacitance 0.001
        set_wire_rc -clock -resistance 0.001 -capacitance 0.001
        estimate_parasitics -placement -spef_file $out.spef
    } elseif {$::env(WIRE_CHECK_LENGTHS) eq "global"} {
        set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
        foreach layer $layers {
            foreach other $layers {
                set_layer_rc -layer $other -resistance 0.001 -capacitance [expr {$other eq $layer ? 0.001 : 0.0}]
            }
            estimate_parasitics -global_routing -spef_file ${out}_$layer.spef
        }
    } else {
        error "wire_check: WIRE_CHECK_LENGTHS is $::env(WIRE_CHECK_LENGTHS), not placement or global"
    }
    puts "wire_check: $::env(WIRE_CHECK_LENGTHS) lengths written to $out"
    exit 0
}

# Modes on the built tree
set ::clock_tree_built 1
source [file join $flow_dir modes.tcl]
set_mode func

# Global-route estimate
estimate_parasitics -global_routing -spef_file $out.spef

# Func setup at the slow corner
set scene func_slow
report_checks -path_delay max -scenes $scene -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out.setup.rpt
report_checks -path_delay max -scenes $scene -sort_by_slack -group_path_count 10 -format end -digits 3

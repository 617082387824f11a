# Global route, repair on its wires, antennas, fill and detailed route

source [file join [file dirname [info script]] setup.tcl]

set results [file dirname $::env(FLOW_OUTPUT)]
set reports $::env(FLOW_REPORTS)
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]

# Metal2 is crowded by pin access and Metal3 takes most short wires. Taking more of
# their capacity off at global route keeps detailed routing short.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Without -allow_congestion the router stops on any real overflow, so detailed
# routing never starts on one. Edges over the adjusted capacity go to the report.
global_route -congestion_report_file $reports/congestion.rpt
write_db $results/5_1_global_route.odb

# SRAM clock lead, setup and hold on global-route wires, in every mode
estimate_parasitics -global_routing
global_route -start_incremental
source [file join [file dirname [info script]] sram_lead.tcl]
if {$::env(SRAM_CLOCK_BRANCH) eq "early"} {
    lead_srams 0.24 0.36 {estimate_parasitics -global_routing}
} else {
    lead_srams 0.22 0.28 {estimate_parasitics -global_routing}
}

# Sign-off's slow corner reads the extracted capacitance times 1.12, so slew and
# capacitance are repaired with that much room.
repair_design -slew_margin 15 -cap_margin 15

# The SRAM clock gates' enables are constant in every mode, so the timer sees no slew
# on them and repair leaves them on whatever drives them. One weak buffer drove five
# of them across the reference SRAMs with a 2.8 ns slew, over the gate's 2.5 ns limit.
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *u_clock_gate.u_cell] {
    set net [get_nets -of_objects [get_pins [get_full_name $gate]/GATE]]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    if {[string match sg13g2_buf_* [get_property $driver ref_name]]} {
        replace_cell [get_full_name $driver] sg13g2_buf_8
    } else {
        insert_buffer -net [get_full_name $net] -buffer_cell sg13g2_buf_8 -buffer_name gate_enable -net_name gate_enable
    }
}

repair_timing -setup -skip_pin_swap -setup_margin 0.3
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
global_route -end_incremental
check_placement -verbose
write_db $results/5_2_repaired.odb

# Plain fill cells only: the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
write_db $::env(FLOW_OUTPUT)

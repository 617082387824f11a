# Placement repair and detailed placement, after the scan chains are stitched

source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# slew, capacitance and fanout, then setup, on placement wires
estimate_parasitics -placement
repair_design

# Setup repair sizes and buffers but keeps the logic and its pin order, since rebuilt
# cones left the equivalence proof of the placed netlist undecided after 20 minutes.
repair_timing -setup -skip_pin_swap

detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(FLOW_OUTPUT)

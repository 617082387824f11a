# Board, derates and port helpers shared by the three modes

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
# tdo's tri-state pad is characterized to 10 pF on its pad pin, bond pad included
set_load 9.5 [get_ports tdo]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every port sits on a pad, and pads are judged by pin timing: a port delay counts from
# its clock's own edge. So the port delays name their clock alone, with no reference
# pin at the mean register arrival, which would shift them by the tree's latency.

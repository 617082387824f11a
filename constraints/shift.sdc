# Scan shift

source [file join [file dirname [info script]] board.tcl]

# Shift: test_mode and scan_en are both held high by the tester.
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects the scan data and lets shift_phase pick the group
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] test_common.tcl]

# Group g's gate passes only the test_clk rise on which shift_phase equals g, one in four.
# Each group clock is then a quarter of test_clk, high for half a test_clk period and a
# test_clk period later than the group before it.
foreach group {0 1 2 3} {
    set edges [list [expr {2 * $group + 1}] [expr {2 * $group + 2}] [expr {2 * $group + 9}]]
    create_generated_clock -name test_group$group -edges $edges -source [get_pins *u_group_gate$group.u_cell/CLK] -master_clock test_mux [get_pins *u_group_gate$group.u_cell/GCLK]
}
# Sample-domain flops shift with group 0 through their own gate.
create_generated_clock -name test_sample_group -edges {1 2 9} -source [get_pins *u_sample_gate.u_cell/CLK] -master_clock test_sample_mux [get_pins *u_sample_gate.u_cell/GCLK]
# Host-domain flops shift with group 3 through their own gate.
create_generated_clock -name test_host_group -edges {7 8 15} -source [get_pins *u_host_gate.u_cell/CLK] -master_clock test_host_mux [get_pins *u_host_gate.u_cell/GCLK]

source [file join [file dirname [info script]] test_ports.tcl]

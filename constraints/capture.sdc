# Scan capture

source [file join [file dirname [info script]] board.tcl]

# Capture: test_mode high, scan_en low.
set_case_analysis 1 [get_ports test_mode]
# scan_en low opens every group gate on every test_clk edge
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] test_common.tcl]

# With scan_en low every gate passes every test_clk edge, so each group clock is test_clk itself.
foreach group {0 1 2 3} {
    create_generated_clock -name test_group$group -combinational -source [get_pins *u_group_gate$group.u_cell/CLK] -master_clock test_mux [get_pins *u_group_gate$group.u_cell/GCLK]
}
# sample gate, open on every edge
create_generated_clock -name test_sample_group -combinational -source [get_pins *u_sample_gate.u_cell/CLK] -master_clock test_sample_mux [get_pins *u_sample_gate.u_cell/GCLK]
# host gate, open on every edge
create_generated_clock -name test_host_group -combinational -source [get_pins *u_host_gate.u_cell/CLK] -master_clock test_host_mux [get_pins *u_host_gate.u_cell/GCLK]

source [file join [file dirname [info script]] test_ports.tcl]

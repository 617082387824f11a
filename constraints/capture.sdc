# Scan capture

source [file join [file dirname [info script]] board.tcl]

# Capture: test_mode high. scan_en is timed here, as the tester moves it between
# the last shift edge and the capture edge and back.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] test_common.tcl]

# With scan_en low every gate passes every test_clk edge, so each group clock is test_clk
# itself. With scan_en high a gate passes a subset of those edges, so these clocks are
# the worse case in both states.
foreach group {0 1 2 3} {
    create_generated_clock -name test_group$group -combinational -source [get_pins *u_group_gate$group.u_cell/CLK] -master_clock test_mux [get_pins *u_group_gate$group.u_cell/GCLK]
}
# sample gate, open on every edge
create_generated_clock -name test_sample_group -combinational -source [get_pins *u_sample_gate.u_cell/CLK] -master_clock test_sample_mux [get_pins *u_sample_gate.u_cell/GCLK]
# host gate, open on every edge
create_generated_clock -name test_host_group -combinational -source [get_pins *u_host_gate.u_cell/CLK] -master_clock test_host_mux [get_pins *u_host_gate.u_cell/GCLK]

source [file join [file dirname [info script]] test_ports.tcl]

# scan_en changes up to 6 ns into a tester cycle without a test_clk pulse. The cycle
# after it has no pulse either, so the first shift or capture edge comes two periods
# after the change and the last one came a period before it. The scan shift
# simulation asserts that spacing on every change.
set_input_delay -clock test_clk -max 6.0 [get_ports scan_en]
set_input_delay -clock test_clk -min 0.0 [get_ports scan_en]
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold 2 -from [get_ports scan_en]

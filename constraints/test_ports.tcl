# Test ports after the clocks, shared by shift and capture

set test_clocks [get_clocks test*]
set_clock_uncertainty -setup 0.6 $test_clocks
set_clock_uncertainty -hold 0.05 $test_clocks

source [file join [file dirname [info script]] tap.tcl]

# scan ports, 30% of the test_clk period
set test_edge [list -clock test_clk]
set_input_delay {*}$test_edge -max 6.0 [get_ports scan_in*]
set_input_delay {*}$test_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$test_edge -max 6.0 [get_ports scan_out*]
set_output_delay {*}$test_edge -min 0.0 [get_ports scan_out*]

# functional ports, driven and strobed by the tester on test_clk, 30% of its period
set functional_inputs [get_ports {sample_i* sample_q* sample_sync host_rx_data* host_rx_valid host_tx_ready}]
set functional_outputs [get_ports {host_tx_data* host_tx_valid host_rx_ready}]
set_input_delay {*}$test_edge -max 6.0 $functional_inputs
set_input_delay {*}$test_edge -min 0.0 $functional_inputs
set_output_delay {*}$test_edge -max 6.0 $functional_outputs
set_output_delay {*}$test_edge -min 0.0 $functional_outputs

# fe_enable is a static level from a configuration register, which the tester reads
# long after it is set. Its path is bounded as in functional mode.
set_max_delay -ignore_clock_latency 10.0 -to [get_ports fe_enable]

# In test mode rst_n resets every scanned flop directly, and the tester holds it and the
# other domain resets inactive while it shifts and captures. We bound them to half a
# test_clk period and drop the hold check.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports {rst_n sample_rst_n host_rst_n}]
# hold has no meaning for an asynchronous reset pin
set_false_path -hold -from [get_ports {rst_n sample_rst_n host_rst_n}]

# The TAP stays on tck, asynchronous to test_clk, and talks to the core through
# synchronizers. We bound those paths to half a test_clk period and drop their hold check.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks tck] -to $test_clocks
# core to tck: BIST acknowledge and held status
set_max_delay -ignore_clock_latency 10.0 -from $test_clocks -to [get_clocks tck]
# no hold check, tck to core
set_false_path -hold -from [get_clocks tck] -to $test_clocks
# no hold check, core to tck
set_false_path -hold -from $test_clocks -to [get_clocks tck]

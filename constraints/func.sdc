# Functional mode

source [file join [file dirname [info script]] board.tcl]

# functional clocks at the pads
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name sample_clk -period 24.414 [get_ports sample_clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]
create_clock -name test_clk -period 20.0 [get_ports test_clk]

# The tester holds both test controls low in functional operation.
set_case_analysis 0 [get_ports test_mode]
# scan_en low: scan muxes pass functional data and the group gates are open
set_case_analysis 0 [get_ports scan_en]

# The test muxes pass the functional clocks unchanged, so each gets its own name from the mux output on.
create_generated_clock -name clk_mux -combinational -source [get_pins *u_clk_mux.u_cell/A0] -master_clock clk [get_pins *u_clk_mux.u_cell/X]
# sample root after its test mux, unchanged
create_generated_clock -name sample_mux -combinational -source [get_pins *u_sample_clk_mux.u_cell/A0] -master_clock sample_clk [get_pins *u_sample_clk_mux.u_cell/X]
# host root after its test mux, unchanged
create_generated_clock -name host_mux -combinational -source [get_pins *u_host_clk_mux.u_cell/A0] -master_clock host_clk [get_pins *u_host_clk_mux.u_cell/X]

# The group gates are held open with scan_en low, so each group clock is the core clock itself.
foreach group {0 1 2 3} {
    create_generated_clock -name clk_group$group -combinational -source [get_pins *u_group_gate$group.u_cell/CLK] -master_clock clk_mux [get_pins *u_group_gate$group.u_cell/GCLK]
}
# sample and host gates, open as the group gates
create_generated_clock -name sample_group -combinational -source [get_pins *u_sample_gate.u_cell/CLK] -master_clock sample_mux [get_pins *u_sample_gate.u_cell/GCLK]
# host gate, open as the group gates
create_generated_clock -name host_group -combinational -source [get_pins *u_host_gate.u_cell/CLK] -master_clock host_mux [get_pins *u_host_gate.u_cell/GCLK]

set core_clocks [get_clocks {clk clk_mux clk_group*}]
set sample_clocks [get_clocks {sample_clk sample_mux sample_group}]
set host_clocks [get_clocks {host_clk host_mux host_group}]

# uncertainty, 3% of each period for setup
set_clock_uncertainty -setup 0.3 $core_clocks
set_clock_uncertainty -setup 0.733 $sample_clocks
set_clock_uncertainty -setup 0.6 $host_clocks
set_clock_uncertainty -setup 0.6 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [concat $core_clocks $sample_clocks $host_clocks [get_clocks test_clk]]

source [file join [file dirname [info script]] tap.tcl]

# sample port, 11 ns after sample_clk
set sample_edge [list -clock sample_group]
set sample_inputs [get_ports {sample_i* sample_q* sample_sync}]
set_input_delay {*}$sample_edge -max 11.0 $sample_inputs
set_input_delay {*}$sample_edge -min 0.0 $sample_inputs

# host port, inputs 10 ns with 2 ns hold, outputs 8 ns
set host_edge [list -clock host_group]
set host_inputs [get_ports {host_rx_data* host_rx_valid host_tx_ready}]
set host_outputs [get_ports {host_tx_data* host_tx_valid host_rx_ready}]
set_input_delay {*}$host_edge -max 10.0 $host_inputs
set_input_delay {*}$host_edge -min 2.0 $host_inputs
set_output_delay {*}$host_edge -max 8.0 $host_outputs
set_output_delay {*}$host_edge -min 0.0 $host_outputs

# scan ports, 30% of the core period
set core_edge [list -clock clk_group0]
set_input_delay {*}$core_edge -max 3.0 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 3.0 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

# fe_enable is a static level set by a configuration packet, and the front end
# samples it long after. We bound its path from the register to the pad instead of a port budget.
set_max_delay -ignore_clock_latency 10.0 -to [get_ports fe_enable]

# The domain resets are asynchronous and meet only their reset synchronizers and
# the FIFO clears behind them. We bound each to one core period and drop the hold check.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports {rst_n sample_rst_n host_rst_n}]
# hold has no meaning for an asynchronous reset pin
set_false_path -hold -from [get_ports {rst_n sample_rst_n host_rst_n}]

# Crossings between asynchronous domains go through Gray-coded FIFO pointers, bit synchronizers
# and held data, and each FIFO's pointers take the other side's reset as well (both reset
# only while both sides are). We bound each path to one core period, so that a pointer's
# bits land in the same destination cycle, and drop the hold check between unrelated clocks.
set_max_delay -ignore_clock_latency 10.0 -from $sample_clocks -to $core_clocks
# core to sample: read pointer back to the writer
set_max_delay -ignore_clock_latency 10.0 -from $core_clocks -to $sample_clocks
# host to core: inbound nibble FIFO and reset level
set_max_delay -ignore_clock_latency 10.0 -from $host_clocks -to $core_clocks
# core to host: outbound byte FIFO and reset level
set_max_delay -ignore_clock_latency 10.0 -from $core_clocks -to $host_clocks
# tck to core: BIST request toggle
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks tck] -to $core_clocks
# core to tck: BIST acknowledge and held status
set_max_delay -ignore_clock_latency 10.0 -from $core_clocks -to [get_clocks tck]
# no hold check between unrelated clocks, each way
set_false_path -hold -from $sample_clocks -to $core_clocks
# no hold check, core to sample
set_false_path -hold -from $core_clocks -to $sample_clocks
# no hold check, host to core
set_false_path -hold -from $host_clocks -to $core_clocks
# no hold check, core to host
set_false_path -hold -from $core_clocks -to $host_clocks
# no hold check, tck to core
set_false_path -hold -from [get_clocks tck] -to $core_clocks
# no hold check, core to tck
set_false_path -hold -from $core_clocks -to [get_clocks tck]

# Test clock and test ports, shared by shift and capture

create_clock -name test_clk -period 20.0 [get_ports test_clk]

# In test mode every clock mux selects test_clk, so each root carries a copy of it.
create_generated_clock -name test_mux -combinational -source [get_pins *u_clk_mux.u_cell/A1] -master_clock test_clk [get_pins *u_clk_mux.u_cell/X]
# sample root, switched to test_clk
create_generated_clock -name test_sample_mux -combinational -source [get_pins *u_sample_clk_mux.u_cell/A1] -master_clock test_clk [get_pins *u_sample_clk_mux.u_cell/X]
# host root, switched to test_clk
create_generated_clock -name test_host_mux -combinational -source [get_pins *u_host_clk_mux.u_cell/A1] -master_clock test_clk [get_pins *u_host_clk_mux.u_cell/X]

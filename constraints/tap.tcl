# TAP, shared by the three modes

create_clock -name tck -period 100.0 [get_ports tck]
set_clock_uncertainty -setup 3.0 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# TAP pins, 30% of the tck period
set tap_edge [list -clock tck]
set_input_delay {*}$tap_edge -max 30.0 [get_ports {tms tdi}]
set_input_delay {*}$tap_edge -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap_edge -max 30.0 [get_ports tdo]
set_output_delay {*}$tap_edge -min 0.0 [get_ports tdo]

# trst_n is asynchronous and meets only the TAP's reset synchronizer. We bound its
# path to a tenth of the tck period and drop the hold check, which has no meaning for it.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

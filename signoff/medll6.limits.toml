# Tarboro-MEDLL six-channel derivative: the specification's limits for its chip level
kind = "block"
kit = "ihp-sg13g2"
# planned size at six channels from the frozen RTL's synthesis: 67,475 cells, so twice that
cells = 135000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
# 2% per core rail at 1.25 times peak functional power; static drop scales with current
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"

[decks]
density = true

# clocks: setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["sample_clk"]
modes = ["func"]
period_ns = 24.414
uncertainty_ns = [0.05, 0.733]

[[timing.clock]]
name = ["host_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = ["test_clk"]
modes = ["func", "shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# sample port: 11 ns input delay; no hold figure from the front end, so the minimum is 0
[[timing.port]]
name = ["sample_i*", "sample_q*", "sample_sync"]
modes = ["func"]
input_ns = [0.0, 11.0]

# host port inputs: 10 ns input delay, 2 ns hold
[[timing.port]]
name = ["host_rx_data*", "host_rx_valid", "host_tx_ready"]
modes = ["func"]
input_ns = [2.0, 10.0]

# host port outputs: 8 ns output delay, so 12 ns clock-to-out into 10 pF
[[timing.port]]
name = ["host_tx_data*", "host_tx_valid", "host_rx_ready"]
modes = ["func"]
output_ns = [0.0, 8.0]

# tdo: the kit's tri-state pads are characterized to 10 pF on the pad pin, bond pad included,
# so the board may load tdo with at most 9.5 pF
[[timing.port]]
name = ["tdo"]
load_ff = 9500.0

# TAP and every other port timed in a mode: 30% of its clock's period
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# board: every input driven by a mid-size buffer, every other output loaded with 10 pF
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[goal]]
figure = "bench_max_fit_cycles"
max = 5000

[[goal]]
figure = "bench_max_dump_update_cycles"
max = 32000

[[goal]]
figure = "bench_max_fits_missed"
max = 0

# outline from 53% starting utilization of about 1.97 mm2 of cells and SRAMs at six channels:
# a die of at most 2,700 um square
[[goal]]
figure = "die_area_um2"
max = 7290000

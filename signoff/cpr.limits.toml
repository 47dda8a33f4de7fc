# Vreden-CPR, the specification's limits for the level cpr
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 5.0

# core clock, 1.125 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.027]

# register ring clock, 250 MHz
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# north edge
[[timing.port]]
name = "sym_in_*"
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "tcorr_*"
modes = ["func"]
output_ns = [0.0, 0.485]

# south edge
[[timing.port]]
name = "sym_out_*"
modes = ["func"]
output_ns = [0.0, 0.400]

# FEC pass-through, east to west
[[timing.port]]
name = "fec_in_*"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "fec_out_*"
modes = ["func"]
output_ns = [0.0, 0.445]

# register ring, west edge
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 1.8]

# throughput, from the workload run
[[goal]]
figure = "bench_symbols_per_cycle"
min = 16

# carrier loop lag, input register to first affected phasor
[[goal]]
figure = "bench_carrier_loop_cycles"
max = 12

# outline frozen with the RTL: die 218.592 x 111.780 um at the 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 24435

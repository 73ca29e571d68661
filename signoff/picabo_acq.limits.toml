# Picabo-ACQ top level, limits of the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 56000                      # twice the estimate of the top's own cells

[limits]
ir_drop_pct = 1.5                  # top's half of the 3% rail budget

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

# Functional clock, 128 MHz
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.25]

# Scan capture and shift, 25 MHz
[[timing.clock]]
name = "*"
modes = ["capture", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Samples from the adjacent front end
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

# Commands and results, navigation processor across the die
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# Other ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

# Every port under test
[[timing.port]]
name = "*"
modes = ["capture", "shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Four hypotheses on unrelated Doppler bins, one a lane
[[goal]]
figure = "bench_max_search_cycles"
max = 30000

# One 1 ms block of one hypothesis without bank collisions
[[goal]]
figure = "bench_max_block_cycles"
max = 13000

# Whole outline, SRAMs included
[[goal]]
figure = "die_area_um2"
max = 7000000

# Search lane partition, limits of the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 52000                      # twice the estimate of one lane

[limits]
ir_drop_pct = 1.5                  # lane's half of the 3% rail budget

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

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

# Lane outline fixed at RTL freeze from the 66% start (1,454.88 x 899.64 um)
[[goal]]
figure = "die_area_um2"
max = 1308870

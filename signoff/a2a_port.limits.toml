# Link-port partition: targets of the specification
kind = "block"
kit  = "asap7"
cells = 44000                       # twice the partition estimate of 22,000

[timing]
max_delay_ns = 0.56                 # every crossing bound, Gray pointer bits included

# Clocks: first match binds, so each entry names its mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 0.9997                  # 1.0 GHz +300 ppm
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tx_clk*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.8                   # of the 3% per rail, the rest in the top grid

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline at the 62% routed utilization (RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 8600.0

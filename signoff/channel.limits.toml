# channel partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                        # twice the planned 17,000

[[corner]]
name = "slow_1p08V_125C"
[[corner]]
name = "typ_1p20V_25C"
[[corner]]
name = "fast_1p32V_m40C"

[limits]
ir_drop_pct = 1.5                    # half of the 3% per rail; the top takes the other half

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.2993                   # 137 MHz
uncertainty_ns = [0.05, 0.21898]     # setup 3% of the period

[[timing.clock]]
name = ["clk_div2"]
modes = ["func"]
period_ns = 14.5986                  # 68.5 MHz
uncertainty_ns = [0.05, 0.43796]

[[timing.clock]]
name = ["clk_div4"]
modes = ["func"]
period_ns = 29.1972                  # 34.25 MHz
uncertainty_ns = [0.05, 0.87591]

[[timing.clock]]
name = ["clk_adc"]
modes = ["func"]
period_ns = 32.5521                  # 30.72 MHz
uncertainty_ns = [0.05, 0.97656]

[[timing.clock]]
name = ["test_clk"]
modes = ["shift"]
period_ns = 40.0                     # 25 MHz scan shift
uncertainty_ns = [0.05, 1.2]

[[goal]]
figure = "die_area_um2"
max = 2325000                        # outline at 52% utilization (1,241.76 x 1,862.70 um), 0.5% for the grid

# cell_search top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                        # twice the planned 14,000 of the top's own logic

[[corner]]
name = "slow_1p08V_125C"
[[corner]]
name = "typ_1p20V_25C"
[[corner]]
name = "fast_1p32V_m40C"

[limits]
ir_drop_pct = 1.5                    # half of the 3% per rail; the partitions take the other half

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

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
name = ["pclk"]
modes = ["func"]
period_ns = 20.0                     # 50 MHz
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["rpt_clk"]
modes = ["func"]
period_ns = 14.5986                  # clk_div2 forwarded with the report stream
uncertainty_ns = [0.05, 0.43796]

[[timing.clock]]
name = ["test_clk"]
modes = ["shift"]
period_ns = 40.0                     # 25 MHz scan shift
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["adc*"]
modes = ["func"]
input_ns = [0.0, 14.6]

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_hypotheses_per_half_frame"
min = 9600                           # every hypothesis of a half frame, on all four channels

[[goal]]
figure = "die_area_um2"
max = 14066000                       # die of four partitions at 52% utilization (5,127.36 x 2,729.58 um), 0.5% for the grid

# Gacrux-EC 240-tap partition: one receive pair's canceller at three banks, placed eight times
kind = "block"
kit = "asap7"
cells = 50000                        # twice the planned 25,000 cells of a partition at three banks

[limits]
ir_drop_pct = 1.0                    # the partition's share of 2.4%, which is 3% at 1.25 times the peak power

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.833333                 # 1.2 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                     # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[power]
mode = "func"
corner = "SS"                        # the targets' corner
macro_mw = { fakeram7_64x256 = 2.64 }   # 6 mW an SRAM, of which its Liberty gives 3.36 mW at 1.2 GHz

[routing]
top_layer = "M6"
top_supply_layer = "M6"

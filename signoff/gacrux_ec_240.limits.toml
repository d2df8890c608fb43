# Gacrux-EC 240-tap top level: eight three-bank partitions and the shared logic
kind = "block"
kit = "asap7"
cells = 20000                        # twice the planned 10,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.4                    # the top's share of 2.4%, which is 3% at 1.25 times the peak power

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

[[timing.clock]]
name = ["tck"]
modes = ["func", "bist", "shift"]
period_ns = 40.0                     # 25 MHz
uncertainty_ns = [0.008, 0.025]

# West, receive DSP
[[timing.port]]
name = ["afe_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["ec_*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["err_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.440]              # far end of the DSP

# East, PCS
[[timing.port]]
name = ["tx_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.375]

# North, management
[[timing.port]]
name = ["cfg_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# North, TAP, timed from the TCK pin that arrives with its data
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

# Any other port at speed, and every data port in scan shift
[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[power]
mode = "func"
corner = "SS"                        # the targets' corner

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput, one cancelled sample a pair every six cycles
[[goal]]
figure = "bench_cycles_per_sample"
max = 6.0

# Transmit symbol at the east pins to its cancelled sample at the west pins
[[goal]]
figure = "bench_max_echo_latency_cycles"
max = 20

# Monza-DDP block limits, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the estimate of 32,000

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "TopMetal1"            # TopMetal2 belongs to the chip grid
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.71                   # 103 MHz
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0                   # 25 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.29]

# Port budgets
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.9]              # west edge, adjacent deramp block
output_ns = [0.0, 3.9]             # smp_ready

[[timing.port]]
name = "beam_*"
modes = ["func"]
output_ns = [0.0, 4.9]             # east edge, range-FFT block across the die

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 18.0]             # south edge, ring clock

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 18.0]

# Throughput and latency
[[goal]]
figure = "bench_burst_cycles"      # last input sample to last beam of the burst
max = 8320

[[goal]]
figure = "bench_latency_cycles"    # column read issue to the column's first beam
max = 113

# Outline, fixed at RTL freeze: 53% starting utilization at 1.5:1
# (die 2313.12 x 1542.24 um)
[[goal]]
figure = "die_area_um2"
min = 3567386
max = 3567387

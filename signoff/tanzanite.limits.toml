# Tanzanite-RTP, one flat block in IHP SG13G2

kind = "block"
kit = "ihp-sg13g2"

# planned size about 107,000 cells: this is a ceiling of twice that
cells = 214000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# core clock, functional mode: the 170 MHz speed grade (6.45 ns, 155 MHz,
# until release 1.2)
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 5.88
uncertainty_ns = [0.05, 0.2]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

# west interface, from the hit concentrator
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

# east interface, to the trigger decision block
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 10

# other ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

# sustained workload: one event every 2,048 cycles at 10 columns, scaled
# inversely to the frozen 11 columns (2,048 x 10 / 11 = 1,861.8)
[[goal]]
figure = "bench_event_interval_cycles"
max = 1861

# fixed latency on every event of every run
[[goal]]
figure = "bench_min_latency_min_cycles"
min = 4608

[[goal]]
figure = "bench_max_latency_max_cycles"
max = 4608

# outline fixed at RTL freeze: core 2,712 x 1,937 um at 62% starting
# utilization and 1.4:1, in a die of 2,732 x 1,957 um
[[goal]]
figure = "die_area_um2"
max = 5346524

# workload power at the typical corner and the functional clock, 15% below
# the 149.9 mW of release 1.1.1
[[goal]]
figure = "power_mw"
max = 127

# standard-cell area after routing: a start of placement at 62% of the frozen
# core (2,321,800 um2) with the 24,560 um2 that the flow added afterwards in
# release 1.3, rounded down
[[goal]]
figure = "cell_area_um2"
max = 2345000

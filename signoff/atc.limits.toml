# ATC sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this is the ceiling
cells = 100000

# core clock, 1.125 GHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.025]

# CSR clock, core divided by two
[[timing.clock]]
name = "clk_csr"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.025]

# scan shift, 200 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# engine request and response ports
[[timing.port]]
name = "eng*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# memory-read port
[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# pass-through payload bus
[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# AXI4-Lite CSR port, timed to clk_csr
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 3

# the drop is judged at the slow corner, 0.63 V, the condition of every target
[power]
corner = "SS"

# signals on M1 to M7, supply straps on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis (estimates)
[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_128x64 = 2.0
fakeram_256x64 = 2.5

# uncontended hit, any engine port to any bank
[[goal]]
figure = "bench_hit_latency_cycles"
max = 16

# every port and bank pair answers in the same cycle count
[[goal]]
figure = "bench_hit_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_passthrough_latency_cycles"
min = 2
max = 2

# distribution pipelines, the sizing parameter
[[goal]]
figure = "bench_dist_pipelines"
min = 2
max = 4

# sustained rate over its target: 3.0 with three or four pipelines, 1.8 with two
[[goal]]
figure = "sustained_rate_ratio"
value = "bench_sustained_lookups_per_cycle / (1.8 + 1.2 * min(1, bench_dist_pipelines - 2))"
min = 1.0

# outline frozen with the RTL: die 294.84 x 211.68 um, 1.4 to 1, from 50% starting utilization
[[goal]]
figure = "die_area_um2"
min = 62411.0
max = 62412.5

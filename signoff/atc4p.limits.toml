# ATC four-pipeline derivative sign-off limits, from the specification

kind = "block"
kit = "asap7"

# the planned size, about 50,000 cells, was estimated for four pipelines; this is the ceiling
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

# uncontended hit, any engine port to any bank, at the 15 cycles that the engines were sized on
[[goal]]
figure = "bench_hit_latency_cycles"
max = 15

# every port and bank pair answers in the same cycle count
[[goal]]
figure = "bench_hit_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_passthrough_latency_cycles"
min = 2
max = 2

# four distribution pipelines, the derivative's setting
[[goal]]
figure = "bench_dist_pipelines"
min = 4
max = 4

# three lookups a cycle sustained on spread keys at 98% hits
[[goal]]
figure = "bench_sustained_lookups_per_cycle"
min = 3.0

# outline frozen at the first full pass: die 313.20 x 224.64 um, 1.4 to 1, from 50% starting utilization
[[goal]]
figure = "die_area_um2"
min = 70356.5
max = 70358.0

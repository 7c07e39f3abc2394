# ATC speed grade sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this is the ceiling
cells = 100000

# core clock, 1.25 GHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.025]

# CSR clock, core divided by two
[[timing.clock]]
name = "clk_csr"
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.008, 0.025]

# scan shift, 200 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# engine request and response ports; the neighbours' own delay does not shrink with the clock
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

# SRAM power for the drop analysis: the 1.125 GHz estimates scaled by 1.25 / 1.125, rounded up
[power.macro_mw]
fakeram_256x128 = 4.445
fakeram7_128x64 = 2.223
fakeram_256x64 = 2.778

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

# two distribution pipelines, the setting of revision 2
[[goal]]
figure = "bench_dist_pipelines"
min = 2
max = 2

# 1.8 lookups a cycle sustained with two pipelines, spread keys, 98% hits, 50-cycle table reads
[[goal]]
figure = "bench_sustained_lookups_per_cycle"
min = 1.8

# outline of atc, kept so that the speed grade drops into the same place: die 294.84 x 211.68 um
[[goal]]
figure = "die_area_um2"
min = 62411.0
max = 62412.5

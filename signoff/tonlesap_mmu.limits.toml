# tonlesap_mmu: limits from the specification

kind = "block"
kit = "asap7"

# Planned size is about 50,000 instances; synthesis settings alone move
# the count by half, so the bar is twice the estimate.
cells = 100000

[limits]
# 3% of the supply at 1.25 times the peak workload's power. Static drop
# is linear in current, so this is 2.4% at the workload's own power.
ir_drop_pct = 2.4

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Clocks: functional and memory BIST at speed
[[timing.clock]]
name = "mclk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func", "bist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Clocks: scan shift at 100 MHz
[[timing.clock]]
name = "mclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Engine ports
[[timing.port]]
name = "eng*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Page walker request and fill
[[timing.port]]
name = "ptw_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Invalidate bus and acknowledgments
[[timing.port]]
name = "inv_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# AHB-Lite slave and interrupt
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
# The SRAM view has no power model; each is taken at 3.5 mW.
macro_mw.fakeram_256x128 = 3.5

# Throughput, hit latency and shootdown sweep, from the bench
[[goal]]
figure = "bench_lookups_per_cycle"
min = 3.95

[[goal]]
figure = "bench_hit_latency_cycles"
max = 8

[[goal]]
figure = "bench_sweep_cycles"
max = 1100

[[goal]]
figure = "bench_sweep_lookups_per_cycle"
min = 2.0

# Outline at the RTL freeze: the die that 48% starting utilization gives
# (371.52 x 185.76 um). A ceiling, since logic recovered later shrinks it.
[[goal]]
figure = "die_area_um2"
max = 69100

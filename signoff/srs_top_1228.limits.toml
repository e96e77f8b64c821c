# Kamacite-SRS searcher, top level, 1,228.8 MHz grade: limits of the
# specification
kind = "block"
kit = "asap7"

# Spine estimate 15,000 cells; ceiling twice that
cells = 30000

[limits]
# Static drop per rail: 2.5% in all, 1.7% of it at the top level (the
# 1,105.92 MHz grade measured 1.43% here and 0.52% in a partition)
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
# Estimated macro power for the drop analysis: 6 mW at 1,105.92 MHz, scaled
# by the clock to 1,228.8 MHz
fakeram_256x128 = 6.667

# Core clock of the faster grade, 1,228.8 MHz (40 times the sample rate) in
# operation and MBIST
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.027]

# Core clock during scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Register ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Samples from the channelizer
[[timing.port]]
name = ["smp_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Reports to the positioning processor, a distant consumer
[[timing.port]]
name = ["rpt_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan shift at 100 MHz: scan ports and every other port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Drivers and loads of the remaining ports in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput: one symbol's whole search within one symbol of the
# 1,105.92 MHz grade (36 cycles a sample), since the bench feeds a sample
# every 36 cycles
[[goal]]
figure = "bench_max_search_cycles"
max = 39456

# Memory BIST of all 58 macros
[[goal]]
figure = "bench_max_mbist_cycles"
max = 20000

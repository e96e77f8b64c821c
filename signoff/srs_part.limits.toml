# Kamacite-SRS antenna partition: limits of the specification
kind = "block"
kit = "asap7"

# Partition estimate 24,000 cells; ceiling twice that
cells = 48000

[limits]
# Static drop per rail: 2.5% in all, 1.0% of it inside a partition
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power.macro_mw]
# Estimated macro power for the drop analysis
fakeram_256x128 = 6.0
fakeregfile_128x64 = 3.0

# Core clock, 1,105.92 MHz in operation and MBIST
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.9042
uncertainty_ns = [0.008, 0.027]

# Core clock during scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline at the 53% starting utilization, fixed at RTL freeze: 3,575 um2 of
# scan-netlist cells / 0.53 + 10,674 um2 of macros, 100.818 by 172.8 um
[[goal]]
figure = "die_area_um2"
max = 17422

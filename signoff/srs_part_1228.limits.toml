# Kamacite-SRS antenna partition, 1,228.8 MHz grade: limits of the
# specification
kind = "block"
kit = "asap7"

# Partition estimate 24,000 cells; ceiling twice that
cells = 48000

[limits]
# Static drop per rail: 2.5% in all, 0.8% of it inside a partition (the
# 1,105.92 MHz grade measured 0.52% here and 1.43% at the top level)
ir_drop_pct = 0.8

[routing]
top_layer = "M6"

[power.macro_mw]
# Estimated macro power for the drop analysis: 6 mW and 3 mW at 1,105.92 MHz,
# scaled by the clock to 1,228.8 MHz
fakeram_256x128 = 6.667
fakeregfile_128x64 = 3.333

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

# Outline of the 1,105.92 MHz grade, kept so that this grade drops into its
# floorplan: 3,575 um2 of scan-netlist cells / 0.53 + 10,674 um2 of macros,
# 100.818 by 172.8 um
[[goal]]
figure = "die_area_um2"
max = 17422

# Kamacite-SRS antenna partition, 1,228.8 MHz grade
include = "signoff/srs_part_1228.limits.toml"
design = "designs/srs_part.json"
patience = 2

[files]
synth = "build/srs_part/synth/srs_part.v"
def = "build/srs_part/final/srs_part.def"
gds = "build/srs_part/final/srs_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/srs_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srs_part_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/srs_part_mbist.sdc"]

# Port budgets of the partition, shares of the core clock's period that one
# set of constraints holds in all four placements. Spine output registers
# to the partition's inputs: 45%.
[[timing.port]]
name = ["rst_n", "smp_*", "cmd_*", "ref_*", "bist_start", "scan_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.36621]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Root clock gate enable, captured a tree's latency early: 30%
[[timing.port]]
name = ["cg_en"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.24414]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Partition outputs to spine input registers: 45%
[[timing.port]]
name = ["prof_*", "bist_done", "bist_fail*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.36621]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan shift at 100 MHz: 40% of the period on every port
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

# Release 1.6 goals, set before the grade's layouts that follow its plan
# ("Release 1.6 plan: the 1,228.8 MHz grade"); in ns and mW. Setup keeps
# 10 ps in hand, as in releases 1.4 and 1.5.
[[goal]]
figure = "setup_slack_ns"
min = 0.010

# Standard-cell power at most release 1.5's 6.048 mW (run R8) scaled by the
# clock, 1,228.8 / 1,105.92, and 5% more
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 7.06

# The cells' own leakage at most the plan's ceiling for 5% SLVT; sign-off's
# leakage less that of the 14 memory macros, 0.1289 mW each by their Liberty
[[goal]]
figure = "cell_leakage_mw"
value = "leakage_power_mw - 1.8046"
max = 0.0307

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[allow]]
what = "unread_input"
names = ["ref_valid"]
reason = "reference beats reach the partition a fixed REF_LEAD cycles after its command, so the RTL only asserts ref_valid and reads it nowhere"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after a first global placement"

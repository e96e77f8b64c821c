# Kamacite-SRS antenna partition
include = "signoff/srs_part.limits.toml"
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
input_ns = [0.0, 0.40689]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Root clock gate enable, captured a tree's latency early: 30%
[[timing.port]]
name = ["cg_en"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.27126]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Partition outputs to spine input registers: 45%
[[timing.port]]
name = ["prof_*", "bist_done", "bist_fail*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.40689]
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

# Release 1.4 asks sign-off's worst setup slack, over every mode and corner
# (the slow corner's in each run so far), to keep 10 ps in hand; in ns
[[goal]]
figure = "setup_slack_ns"
min = 0.010

# Release 1.3 recovery goals against release 1.2 (run R4): standard-cell
# power 10% lower than 7.372 mW, and the cells' leakage 30% lower than
# 0.01065 mW. The cells' leakage is sign-off's leakage less that of the 14
# memory macros, 0.1289 mW each by their Liberty (1.8046 mW), which no layout
# step changes.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 6.634

[[goal]]
figure = "cell_leakage_mw"
value = "leakage_power_mw - 1.8046"
max = 0.00745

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

# Kamacite-SRS top level
include = "signoff/srs_top.limits.toml"
design = "designs/srs_top.json"
patience = 3

[files]
synth = "build/srs_top/synth/srs_top.v"
def = "build/srs_top/final/srs_top.def"
gds = "build/srs_top/final/srs_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/srs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srs_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/srs_top_mbist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "srs_part"
lef = "build/srs_part/views/srs_part.lef"
gds = "build/srs_part/final/srs_part.gds"
lib = { slow = "build/srs_part/views/srs_part_slow.lib", typical = "build/srs_part/views/srs_part_typical.lib", fast = "build/srs_part/views/srs_part_fast.lib" }
report = "build/signoff/srs_part/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after a first global placement"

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

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after a first global placement"

# Kamacite-SRS top level, 1,228.8 MHz grade
include = "signoff/srs_top_1228.limits.toml"
design = "designs/srs_top.json"
patience = 3

# The partition's views; an early run before the partition is routed can
# point this at another folder with -D part_views=...
[vars]
part_views = "build/srs_part/views"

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

# Scan ports outside shift: static, held by the tester and by test_mode, with
# a nominal budget of 81 ps, a tenth of the period rounded down, only so that every endpoint
# stays constrained
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.081]
output_ns = [0.0, 0.081]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Crossings between clk and ring_clk, and the two asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_bist_seq.mbist_done", "u_spine.u_bist_seq.mbist_fail", "u_spine.u_regs.ref_pending", "u_spine.u_regs.xfer_ack", "u_spine.u_report.held", "u_spine.u_report.overflow", "u_spine.u_ring_node.xfer_request", "u_spine.u_sched.arm_refused", "u_spine.u_sched.busy"]
reason = "status bits, the request and the acknowledge are single levels, each taken through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_spine.u_core_reset.stage", "u_spine.u_sample_reset.stage"]
reason = "core reset pin, asserted at once and released through its reset synchronizers on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_spine.u_ring_reset.stage"]
reason = "ring reset pin, asserted at once and released through its reset synchronizer on ring_clk"

[[crossing]]
scheme = "reset"
from = ["u_spine.u_ring_reset.settle[1]", "u_spine.unit_rst_n"]
reason = "each domain's synchronized reset reaches the other domain only through a two-flop synchronizer, which holds that side of the register handshake in reset"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_regs.xfer_read_data"]
to = ["u_spine.u_ring_node.result"]
reason = "read data that the core holds until the acknowledge ends; the ring node takes it only once the synchronized acknowledge (u_ring_node.u_ack) shows"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_ring_node.xfer_write", "u_spine.u_ring_node.xfer_index", "u_spine.u_ring_node.xfer_data", "u_spine.u_ring_node.xfer_reference"]
to = ["u_spine.u_regs.request_write", "u_spine.u_regs.request_index", "u_spine.u_regs.request_data", "u_spine.u_regs.commit_data"]
reason = "request fields that the ring node holds from the request until the acknowledge; the core takes them in the first cycle that the synchronized request (u_regs.u_request) shows"

# Supply through flip-chip bumps on a 40 um grid, VDD and VSS in a
# checkerboard: each 16 um pad feeds the M9 straps of its net under it, every
# 2 um along its width. The top's power grid step writes these points to
# build/srs_top/power_sources.toml; copy them here whenever the die or the
# mesh changes.
[power]
sources.VDD = [
  ["M9", 37.200, 29.120],
  ["M9", 37.200, 31.120],
  ["M9", 37.200, 33.120],
  ["M9", 37.200, 35.120],
  ["M9", 37.200, 37.120],
  ["M9", 37.200, 39.120],
  ["M9", 37.200, 41.120],
  ["M9", 37.200, 43.120],
  ["M9", 37.200, 45.120],
  ["M9", 43.600, 29.120],
  ["M9", 43.600, 31.120],
  ["M9", 43.600, 33.120],
  ["M9", 43.600, 35.120],
  ["M9", 43.600, 37.120],
  ["M9", 43.600, 39.120],
  ["M9", 43.600, 41.120],
  ["M9", 43.600, 43.120],
  ["M9", 43.600, 45.120],
  ["M9", 37.200, 109.120],
  ["M9", 37.200, 111.120],
  ["M9", 37.200, 113.120],
  ["M9", 37.200, 115.120],
  ["M9", 37.200, 117.120],
  ["M9", 37.200, 119.120],
  ["M9", 37.200, 121.120],
  ["M9", 37.200, 123.120],
  ["M9", 37.200, 125.120],
  ["M9", 43.600, 109.120],
  ["M9", 43.600, 111.120],
  ["M9", 43.600, 113.120],
  ["M9", 43.600, 115.120],
  ["M9", 43.600, 117.120],
  ["M9", 43.600, 119.120],
  ["M9", 43.600, 121.120],
  ["M9", 43.600, 123.120],
  ["M9", 43.600, 125.120],
  ["M9", 37.200, 189.120],
  ["M9", 37.200, 191.120],
  ["M9", 37.200, 193.120],
  ["M9", 37.200, 195.120],
  ["M9", 37.200, 197.120],
  ["M9", 37.200, 199.120],
  ["M9", 37.200, 201.120],
  ["M9", 37.200, 203.120],
  ["M9", 37.200, 205.120],
  ["M9", 43.600, 189.120],
  ["M9", 43.600, 191.120],
  ["M9", 43.600, 193.120],
  ["M9", 43.600, 195.120],
  ["M9", 43.600, 197.120],
  ["M9", 43.600, 199.120],
  ["M9", 43.600, 201.120],
  ["M9", 43.600, 203.120],
  ["M9", 43.600, 205.120],
  ["M9", 37.200, 269.120],
  ["M9", 37.200, 271.120],
  ["M9", 37.200, 273.120],
  ["M9", 37.200, 275.120],
  ["M9", 37.200, 277.120],
  ["M9", 37.200, 279.120],
  ["M9", 37.200, 281.120],
  ["M9", 37.200, 283.120],
  ["M9", 37.200, 285.120],
  ["M9", 43.600, 269.120],
  ["M9", 43.600, 271.120],
  ["M9", 43.600, 273.120],
  ["M9", 43.600, 275.120],
  ["M9", 43.600, 277.120],
  ["M9", 43.600, 279.120],
  ["M9", 43.600, 281.120],
  ["M9", 43.600, 283.120],
  ["M9", 43.600, 285.120],
  ["M9", 75.600, 69.120],
  ["M9", 75.600, 71.120],
  ["M9", 75.600, 73.120],
  ["M9", 75.600, 75.120],
  ["M9", 75.600, 77.120],
  ["M9", 75.600, 79.120],
  ["M9", 75.600, 81.120],
  ["M9", 75.600, 83.120],
  ["M9", 75.600, 85.120],
  ["M9", 82.000, 69.120],
  ["M9", 82.000, 71.120],
  ["M9", 82.000, 73.120],
  ["M9", 82.000, 75.120],
  ["M9", 82.000, 77.120],
  ["M9", 82.000, 79.120],
  ["M9", 82.000, 81.120],
  ["M9", 82.000, 83.120],
  ["M9", 82.000, 85.120],
  ["M9", 75.600, 149.120],
  ["M9", 75.600, 151.120],
  ["M9", 75.600, 153.120],
  ["M9", 75.600, 155.120],
  ["M9", 75.600, 157.120],
  ["M9", 75.600, 159.120],
  ["M9", 75.600, 161.120],
  ["M9", 75.600, 163.120],
  ["M9", 75.600, 165.120],
  ["M9", 82.000, 149.120],
  ["M9", 82.000, 151.120],
  ["M9", 82.000, 153.120],
  ["M9", 82.000, 155.120],
  ["M9", 82.000, 157.120],
  ["M9", 82.000, 159.120],
  ["M9", 82.000, 161.120],
  ["M9", 82.000, 163.120],
  ["M9", 82.000, 165.120],
  ["M9", 75.600, 229.120],
  ["M9", 75.600, 231.120],
  ["M9", 75.600, 233.120],
  ["M9", 75.600, 235.120],
  ["M9", 75.600, 237.120],
  ["M9", 75.600, 239.120],
  ["M9", 75.600, 241.120],
  ["M9", 75.600, 243.120],
  ["M9", 75.600, 245.120],
  ["M9", 82.000, 229.120],
  ["M9", 82.000, 231.120],
  ["M9", 82.000, 233.120],
  ["M9", 82.000, 235.120],
  ["M9", 82.000, 237.120],
  ["M9", 82.000, 239.120],
  ["M9", 82.000, 241.120],
  ["M9", 82.000, 243.120],
  ["M9", 82.000, 245.120],
  ["M9", 75.600, 309.120],
  ["M9", 75.600, 311.120],
  ["M9", 75.600, 313.120],
  ["M9", 75.600, 315.120],
  ["M9", 75.600, 317.120],
  ["M9", 75.600, 319.120],
  ["M9", 75.600, 321.120],
  ["M9", 75.600, 323.120],
  ["M9", 75.600, 325.120],
  ["M9", 82.000, 309.120],
  ["M9", 82.000, 311.120],
  ["M9", 82.000, 313.120],
  ["M9", 82.000, 315.120],
  ["M9", 82.000, 317.120],
  ["M9", 82.000, 319.120],
  ["M9", 82.000, 321.120],
  ["M9", 82.000, 323.120],
  ["M9", 82.000, 325.120],
  ["M9", 114.000, 29.120],
  ["M9", 114.000, 31.120],
  ["M9", 114.000, 33.120],
  ["M9", 114.000, 35.120],
  ["M9", 114.000, 37.120],
  ["M9", 114.000, 39.120],
  ["M9", 114.000, 41.120],
  ["M9", 114.000, 43.120],
  ["M9", 114.000, 45.120],
  ["M9", 120.400, 29.120],
  ["M9", 120.400, 31.120],
  ["M9", 120.400, 33.120],
  ["M9", 120.400, 35.120],
  ["M9", 120.400, 37.120],
  ["M9", 120.400, 39.120],
  ["M9", 120.400, 41.120],
  ["M9", 120.400, 43.120],
  ["M9", 120.400, 45.120],
  ["M9", 114.000, 109.120],
  ["M9", 114.000, 111.120],
  ["M9", 114.000, 113.120],
  ["M9", 114.000, 115.120],
  ["M9", 114.000, 117.120],
  ["M9", 114.000, 119.120],
  ["M9", 114.000, 121.120],
  ["M9", 114.000, 123.120],
  ["M9", 114.000, 125.120],
  ["M9", 120.400, 109.120],
  ["M9", 120.400, 111.120],
  ["M9", 120.400, 113.120],
  ["M9", 120.400, 115.120],
  ["M9", 120.400, 117.120],
  ["M9", 120.400, 119.120],
  ["M9", 120.400, 121.120],
  ["M9", 120.400, 123.120],
  ["M9", 120.400, 125.120],
  ["M9", 114.000, 189.120],
  ["M9", 114.000, 191.120],
  ["M9", 114.000, 193.120],
  ["M9", 114.000, 195.120],
  ["M9", 114.000, 197.120],
  ["M9", 114.000, 199.120],
  ["M9", 114.000, 201.120],
  ["M9", 114.000, 203.120],
  ["M9", 114.000, 205.120],
  ["M9", 120.400, 189.120],
  ["M9", 120.400, 191.120],
  ["M9", 120.400, 193.120],
  ["M9", 120.400, 195.120],
  ["M9", 120.400, 197.120],
  ["M9", 120.400, 199.120],
  ["M9", 120.400, 201.120],
  ["M9", 120.400, 203.120],
  ["M9", 120.400, 205.120],
  ["M9", 114.000, 269.120],
  ["M9", 114.000, 271.120],
  ["M9", 114.000, 273.120],
  ["M9", 114.000, 275.120],
  ["M9", 114.000, 277.120],
  ["M9", 114.000, 279.120],
  ["M9", 114.000, 281.120],
  ["M9", 114.000, 283.120],
  ["M9", 114.000, 285.120],
  ["M9", 120.400, 269.120],
  ["M9", 120.400, 271.120],
  ["M9", 120.400, 273.120],
  ["M9", 120.400, 275.120],
  ["M9", 120.400, 277.120],
  ["M9", 120.400, 279.120],
  ["M9", 120.400, 281.120],
  ["M9", 120.400, 283.120],
  ["M9", 120.400, 285.120],
  ["M9", 152.400, 69.120],
  ["M9", 152.400, 71.120],
  ["M9", 152.400, 73.120],
  ["M9", 152.400, 75.120],
  ["M9", 152.400, 77.120],
  ["M9", 152.400, 79.120],
  ["M9", 152.400, 81.120],
  ["M9", 152.400, 83.120],
  ["M9", 152.400, 85.120],
  ["M9", 158.800, 69.120],
  ["M9", 158.800, 71.120],
  ["M9", 158.800, 73.120],
  ["M9", 158.800, 75.120],
  ["M9", 158.800, 77.120],
  ["M9", 158.800, 79.120],
  ["M9", 158.800, 81.120],
  ["M9", 158.800, 83.120],
  ["M9", 158.800, 85.120],
  ["M9", 152.400, 149.120],
  ["M9", 152.400, 151.120],
  ["M9", 152.400, 153.120],
  ["M9", 152.400, 155.120],
  ["M9", 152.400, 157.120],
  ["M9", 152.400, 159.120],
  ["M9", 152.400, 161.120],
  ["M9", 152.400, 163.120],
  ["M9", 152.400, 165.120],
  ["M9", 158.800, 149.120],
  ["M9", 158.800, 151.120],
  ["M9", 158.800, 153.120],
  ["M9", 158.800, 155.120],
  ["M9", 158.800, 157.120],
  ["M9", 158.800, 159.120],
  ["M9", 158.800, 161.120],
  ["M9", 158.800, 163.120],
  ["M9", 158.800, 165.120],
  ["M9", 152.400, 229.120],
  ["M9", 152.400, 231.120],
  ["M9", 152.400, 233.120],
  ["M9", 152.400, 235.120],
  ["M9", 152.400, 237.120],
  ["M9", 152.400, 239.120],
  ["M9", 152.400, 241.120],
  ["M9", 152.400, 243.120],
  ["M9", 152.400, 245.120],
  ["M9", 158.800, 229.120],
  ["M9", 158.800, 231.120],
  ["M9", 158.800, 233.120],
  ["M9", 158.800, 235.120],
  ["M9", 158.800, 237.120],
  ["M9", 158.800, 239.120],
  ["M9", 158.800, 241.120],
  ["M9", 158.800, 243.120],
  ["M9", 158.800, 245.120],
  ["M9", 152.400, 309.120],
  ["M9", 152.400, 311.120],
  ["M9", 152.400, 313.120],
  ["M9", 152.400, 315.120],
  ["M9", 152.400, 317.120],
  ["M9", 152.400, 319.120],
  ["M9", 152.400, 321.120],
  ["M9", 152.400, 323.120],
  ["M9", 152.400, 325.120],
  ["M9", 158.800, 309.120],
  ["M9", 158.800, 311.120],
  ["M9", 158.800, 313.120],
  ["M9", 158.800, 315.120],
  ["M9", 158.800, 317.120],
  ["M9", 158.800, 319.120],
  ["M9", 158.800, 321.120],
  ["M9", 158.800, 323.120],
  ["M9", 158.800, 325.120],
  ["M9", 197.200, 29.120],
  ["M9", 197.200, 31.120],
  ["M9", 197.200, 33.120],
  ["M9", 197.200, 35.120],
  ["M9", 197.200, 37.120],
  ["M9", 197.200, 39.120],
  ["M9", 197.200, 41.120],
  ["M9", 197.200, 43.120],
  ["M9", 197.200, 45.120],
  ["M9", 203.600, 29.120],
  ["M9", 203.600, 31.120],
  ["M9", 203.600, 33.120],
  ["M9", 203.600, 35.120],
  ["M9", 203.600, 37.120],
  ["M9", 203.600, 39.120],
  ["M9", 203.600, 41.120],
  ["M9", 203.600, 43.120],
  ["M9", 203.600, 45.120],
  ["M9", 197.200, 109.120],
  ["M9", 197.200, 111.120],
  ["M9", 197.200, 113.120],
  ["M9", 197.200, 115.120],
  ["M9", 197.200, 117.120],
  ["M9", 197.200, 119.120],
  ["M9", 197.200, 121.120],
  ["M9", 197.200, 123.120],
  ["M9", 197.200, 125.120],
  ["M9", 203.600, 109.120],
  ["M9", 203.600, 111.120],
  ["M9", 203.600, 113.120],
  ["M9", 203.600, 115.120],
  ["M9", 203.600, 117.120],
  ["M9", 203.600, 119.120],
  ["M9", 203.600, 121.120],
  ["M9", 203.600, 123.120],
  ["M9", 203.600, 125.120],
  ["M9", 197.200, 189.120],
  ["M9", 197.200, 191.120],
  ["M9", 197.200, 193.120],
  ["M9", 197.200, 195.120],
  ["M9", 197.200, 197.120],
  ["M9", 197.200, 199.120],
  ["M9", 197.200, 201.120],
  ["M9", 197.200, 203.120],
  ["M9", 197.200, 205.120],
  ["M9", 203.600, 189.120],
  ["M9", 203.600, 191.120],
  ["M9", 203.600, 193.120],
  ["M9", 203.600, 195.120],
  ["M9", 203.600, 197.120],
  ["M9", 203.600, 199.120],
  ["M9", 203.600, 201.120],
  ["M9", 203.600, 203.120],
  ["M9", 203.600, 205.120],
  ["M9", 197.200, 269.120],
  ["M9", 197.200, 271.120],
  ["M9", 197.200, 273.120],
  ["M9", 197.200, 275.120],
  ["M9", 197.200, 277.120],
  ["M9", 197.200, 279.120],
  ["M9", 197.200, 281.120],
  ["M9", 197.200, 283.120],
  ["M9", 197.200, 285.120],
  ["M9", 203.600, 269.120],
  ["M9", 203.600, 271.120],
  ["M9", 203.600, 273.120],
  ["M9", 203.600, 275.120],
  ["M9", 203.600, 277.120],
  ["M9", 203.600, 279.120],
  ["M9", 203.600, 281.120],
  ["M9", 203.600, 283.120],
  ["M9", 203.600, 285.120],
]
sources.VSS = [
  ["M9", 34.000, 69.120],
  ["M9", 34.000, 71.120],
  ["M9", 34.000, 73.120],
  ["M9", 34.000, 75.120],
  ["M9", 34.000, 77.120],
  ["M9", 34.000, 79.120],
  ["M9", 34.000, 81.120],
  ["M9", 34.000, 83.120],
  ["M9", 34.000, 85.120],
  ["M9", 40.400, 69.120],
  ["M9", 40.400, 71.120],
  ["M9", 40.400, 73.120],
  ["M9", 40.400, 75.120],
  ["M9", 40.400, 77.120],
  ["M9", 40.400, 79.120],
  ["M9", 40.400, 81.120],
  ["M9", 40.400, 83.120],
  ["M9", 40.400, 85.120],
  ["M9", 34.000, 149.120],
  ["M9", 34.000, 151.120],
  ["M9", 34.000, 153.120],
  ["M9", 34.000, 155.120],
  ["M9", 34.000, 157.120],
  ["M9", 34.000, 159.120],
  ["M9", 34.000, 161.120],
  ["M9", 34.000, 163.120],
  ["M9", 34.000, 165.120],
  ["M9", 40.400, 149.120],
  ["M9", 40.400, 151.120],
  ["M9", 40.400, 153.120],
  ["M9", 40.400, 155.120],
  ["M9", 40.400, 157.120],
  ["M9", 40.400, 159.120],
  ["M9", 40.400, 161.120],
  ["M9", 40.400, 163.120],
  ["M9", 40.400, 165.120],
  ["M9", 34.000, 229.120],
  ["M9", 34.000, 231.120],
  ["M9", 34.000, 233.120],
  ["M9", 34.000, 235.120],
  ["M9", 34.000, 237.120],
  ["M9", 34.000, 239.120],
  ["M9", 34.000, 241.120],
  ["M9", 34.000, 243.120],
  ["M9", 34.000, 245.120],
  ["M9", 40.400, 229.120],
  ["M9", 40.400, 231.120],
  ["M9", 40.400, 233.120],
  ["M9", 40.400, 235.120],
  ["M9", 40.400, 237.120],
  ["M9", 40.400, 239.120],
  ["M9", 40.400, 241.120],
  ["M9", 40.400, 243.120],
  ["M9", 40.400, 245.120],
  ["M9", 34.000, 309.120],
  ["M9", 34.000, 311.120],
  ["M9", 34.000, 313.120],
  ["M9", 34.000, 315.120],
  ["M9", 34.000, 317.120],
  ["M9", 34.000, 319.120],
  ["M9", 34.000, 321.120],
  ["M9", 34.000, 323.120],
  ["M9", 34.000, 325.120],
  ["M9", 40.400, 309.120],
  ["M9", 40.400, 311.120],
  ["M9", 40.400, 313.120],
  ["M9", 40.400, 315.120],
  ["M9", 40.400, 317.120],
  ["M9", 40.400, 319.120],
  ["M9", 40.400, 321.120],
  ["M9", 40.400, 323.120],
  ["M9", 40.400, 325.120],
  ["M9", 72.400, 29.120],
  ["M9", 72.400, 31.120],
  ["M9", 72.400, 33.120],
  ["M9", 72.400, 35.120],
  ["M9", 72.400, 37.120],
  ["M9", 72.400, 39.120],
  ["M9", 72.400, 41.120],
  ["M9", 72.400, 43.120],
  ["M9", 72.400, 45.120],
  ["M9", 78.800, 29.120],
  ["M9", 78.800, 31.120],
  ["M9", 78.800, 33.120],
  ["M9", 78.800, 35.120],
  ["M9", 78.800, 37.120],
  ["M9", 78.800, 39.120],
  ["M9", 78.800, 41.120],
  ["M9", 78.800, 43.120],
  ["M9", 78.800, 45.120],
  ["M9", 72.400, 109.120],
  ["M9", 72.400, 111.120],
  ["M9", 72.400, 113.120],
  ["M9", 72.400, 115.120],
  ["M9", 72.400, 117.120],
  ["M9", 72.400, 119.120],
  ["M9", 72.400, 121.120],
  ["M9", 72.400, 123.120],
  ["M9", 72.400, 125.120],
  ["M9", 78.800, 109.120],
  ["M9", 78.800, 111.120],
  ["M9", 78.800, 113.120],
  ["M9", 78.800, 115.120],
  ["M9", 78.800, 117.120],
  ["M9", 78.800, 119.120],
  ["M9", 78.800, 121.120],
  ["M9", 78.800, 123.120],
  ["M9", 78.800, 125.120],
  ["M9", 72.400, 189.120],
  ["M9", 72.400, 191.120],
  ["M9", 72.400, 193.120],
  ["M9", 72.400, 195.120],
  ["M9", 72.400, 197.120],
  ["M9", 72.400, 199.120],
  ["M9", 72.400, 201.120],
  ["M9", 72.400, 203.120],
  ["M9", 72.400, 205.120],
  ["M9", 78.800, 189.120],
  ["M9", 78.800, 191.120],
  ["M9", 78.800, 193.120],
  ["M9", 78.800, 195.120],
  ["M9", 78.800, 197.120],
  ["M9", 78.800, 199.120],
  ["M9", 78.800, 201.120],
  ["M9", 78.800, 203.120],
  ["M9", 78.800, 205.120],
  ["M9", 72.400, 269.120],
  ["M9", 72.400, 271.120],
  ["M9", 72.400, 273.120],
  ["M9", 72.400, 275.120],
  ["M9", 72.400, 277.120],
  ["M9", 72.400, 279.120],
  ["M9", 72.400, 281.120],
  ["M9", 72.400, 283.120],
  ["M9", 72.400, 285.120],
  ["M9", 78.800, 269.120],
  ["M9", 78.800, 271.120],
  ["M9", 78.800, 273.120],
  ["M9", 78.800, 275.120],
  ["M9", 78.800, 277.120],
  ["M9", 78.800, 279.120],
  ["M9", 78.800, 281.120],
  ["M9", 78.800, 283.120],
  ["M9", 78.800, 285.120],
  ["M9", 117.200, 69.120],
  ["M9", 117.200, 71.120],
  ["M9", 117.200, 73.120],
  ["M9", 117.200, 75.120],
  ["M9", 117.200, 77.120],
  ["M9", 117.200, 79.120],
  ["M9", 117.200, 81.120],
  ["M9", 117.200, 83.120],
  ["M9", 117.200, 85.120],
  ["M9", 123.600, 69.120],
  ["M9", 123.600, 71.120],
  ["M9", 123.600, 73.120],
  ["M9", 123.600, 75.120],
  ["M9", 123.600, 77.120],
  ["M9", 123.600, 79.120],
  ["M9", 123.600, 81.120],
  ["M9", 123.600, 83.120],
  ["M9", 123.600, 85.120],
  ["M9", 117.200, 149.120],
  ["M9", 117.200, 151.120],
  ["M9", 117.200, 153.120],
  ["M9", 117.200, 155.120],
  ["M9", 117.200, 157.120],
  ["M9", 117.200, 159.120],
  ["M9", 117.200, 161.120],
  ["M9", 117.200, 163.120],
  ["M9", 117.200, 165.120],
  ["M9", 123.600, 149.120],
  ["M9", 123.600, 151.120],
  ["M9", 123.600, 153.120],
  ["M9", 123.600, 155.120],
  ["M9", 123.600, 157.120],
  ["M9", 123.600, 159.120],
  ["M9", 123.600, 161.120],
  ["M9", 123.600, 163.120],
  ["M9", 123.600, 165.120],
  ["M9", 117.200, 229.120],
  ["M9", 117.200, 231.120],
  ["M9", 117.200, 233.120],
  ["M9", 117.200, 235.120],
  ["M9", 117.200, 237.120],
  ["M9", 117.200, 239.120],
  ["M9", 117.200, 241.120],
  ["M9", 117.200, 243.120],
  ["M9", 117.200, 245.120],
  ["M9", 123.600, 229.120],
  ["M9", 123.600, 231.120],
  ["M9", 123.600, 233.120],
  ["M9", 123.600, 235.120],
  ["M9", 123.600, 237.120],
  ["M9", 123.600, 239.120],
  ["M9", 123.600, 241.120],
  ["M9", 123.600, 243.120],
  ["M9", 123.600, 245.120],
  ["M9", 117.200, 309.120],
  ["M9", 117.200, 311.120],
  ["M9", 117.200, 313.120],
  ["M9", 117.200, 315.120],
  ["M9", 117.200, 317.120],
  ["M9", 117.200, 319.120],
  ["M9", 117.200, 321.120],
  ["M9", 117.200, 323.120],
  ["M9", 117.200, 325.120],
  ["M9", 123.600, 309.120],
  ["M9", 123.600, 311.120],
  ["M9", 123.600, 313.120],
  ["M9", 123.600, 315.120],
  ["M9", 123.600, 317.120],
  ["M9", 123.600, 319.120],
  ["M9", 123.600, 321.120],
  ["M9", 123.600, 323.120],
  ["M9", 123.600, 325.120],
  ["M9", 155.600, 29.120],
  ["M9", 155.600, 31.120],
  ["M9", 155.600, 33.120],
  ["M9", 155.600, 35.120],
  ["M9", 155.600, 37.120],
  ["M9", 155.600, 39.120],
  ["M9", 155.600, 41.120],
  ["M9", 155.600, 43.120],
  ["M9", 155.600, 45.120],
  ["M9", 162.000, 29.120],
  ["M9", 162.000, 31.120],
  ["M9", 162.000, 33.120],
  ["M9", 162.000, 35.120],
  ["M9", 162.000, 37.120],
  ["M9", 162.000, 39.120],
  ["M9", 162.000, 41.120],
  ["M9", 162.000, 43.120],
  ["M9", 162.000, 45.120],
  ["M9", 155.600, 109.120],
  ["M9", 155.600, 111.120],
  ["M9", 155.600, 113.120],
  ["M9", 155.600, 115.120],
  ["M9", 155.600, 117.120],
  ["M9", 155.600, 119.120],
  ["M9", 155.600, 121.120],
  ["M9", 155.600, 123.120],
  ["M9", 155.600, 125.120],
  ["M9", 162.000, 109.120],
  ["M9", 162.000, 111.120],
  ["M9", 162.000, 113.120],
  ["M9", 162.000, 115.120],
  ["M9", 162.000, 117.120],
  ["M9", 162.000, 119.120],
  ["M9", 162.000, 121.120],
  ["M9", 162.000, 123.120],
  ["M9", 162.000, 125.120],
  ["M9", 155.600, 189.120],
  ["M9", 155.600, 191.120],
  ["M9", 155.600, 193.120],
  ["M9", 155.600, 195.120],
  ["M9", 155.600, 197.120],
  ["M9", 155.600, 199.120],
  ["M9", 155.600, 201.120],
  ["M9", 155.600, 203.120],
  ["M9", 155.600, 205.120],
  ["M9", 162.000, 189.120],
  ["M9", 162.000, 191.120],
  ["M9", 162.000, 193.120],
  ["M9", 162.000, 195.120],
  ["M9", 162.000, 197.120],
  ["M9", 162.000, 199.120],
  ["M9", 162.000, 201.120],
  ["M9", 162.000, 203.120],
  ["M9", 162.000, 205.120],
  ["M9", 155.600, 269.120],
  ["M9", 155.600, 271.120],
  ["M9", 155.600, 273.120],
  ["M9", 155.600, 275.120],
  ["M9", 155.600, 277.120],
  ["M9", 155.600, 279.120],
  ["M9", 155.600, 281.120],
  ["M9", 155.600, 283.120],
  ["M9", 155.600, 285.120],
  ["M9", 162.000, 269.120],
  ["M9", 162.000, 271.120],
  ["M9", 162.000, 273.120],
  ["M9", 162.000, 275.120],
  ["M9", 162.000, 277.120],
  ["M9", 162.000, 279.120],
  ["M9", 162.000, 281.120],
  ["M9", 162.000, 283.120],
  ["M9", 162.000, 285.120],
  ["M9", 194.000, 69.120],
  ["M9", 194.000, 71.120],
  ["M9", 194.000, 73.120],
  ["M9", 194.000, 75.120],
  ["M9", 194.000, 77.120],
  ["M9", 194.000, 79.120],
  ["M9", 194.000, 81.120],
  ["M9", 194.000, 83.120],
  ["M9", 194.000, 85.120],
  ["M9", 200.400, 69.120],
  ["M9", 200.400, 71.120],
  ["M9", 200.400, 73.120],
  ["M9", 200.400, 75.120],
  ["M9", 200.400, 77.120],
  ["M9", 200.400, 79.120],
  ["M9", 200.400, 81.120],
  ["M9", 200.400, 83.120],
  ["M9", 200.400, 85.120],
  ["M9", 194.000, 149.120],
  ["M9", 194.000, 151.120],
  ["M9", 194.000, 153.120],
  ["M9", 194.000, 155.120],
  ["M9", 194.000, 157.120],
  ["M9", 194.000, 159.120],
  ["M9", 194.000, 161.120],
  ["M9", 194.000, 163.120],
  ["M9", 194.000, 165.120],
  ["M9", 200.400, 149.120],
  ["M9", 200.400, 151.120],
  ["M9", 200.400, 153.120],
  ["M9", 200.400, 155.120],
  ["M9", 200.400, 157.120],
  ["M9", 200.400, 159.120],
  ["M9", 200.400, 161.120],
  ["M9", 200.400, 163.120],
  ["M9", 200.400, 165.120],
  ["M9", 194.000, 229.120],
  ["M9", 194.000, 231.120],
  ["M9", 194.000, 233.120],
  ["M9", 194.000, 235.120],
  ["M9", 194.000, 237.120],
  ["M9", 194.000, 239.120],
  ["M9", 194.000, 241.120],
  ["M9", 194.000, 243.120],
  ["M9", 194.000, 245.120],
  ["M9", 200.400, 229.120],
  ["M9", 200.400, 231.120],
  ["M9", 200.400, 233.120],
  ["M9", 200.400, 235.120],
  ["M9", 200.400, 237.120],
  ["M9", 200.400, 239.120],
  ["M9", 200.400, 241.120],
  ["M9", 200.400, 243.120],
  ["M9", 200.400, 245.120],
  ["M9", 194.000, 309.120],
  ["M9", 194.000, 311.120],
  ["M9", 194.000, 313.120],
  ["M9", 194.000, 315.120],
  ["M9", 194.000, 317.120],
  ["M9", 194.000, 319.120],
  ["M9", 194.000, 321.120],
  ["M9", 194.000, 323.120],
  ["M9", 194.000, 325.120],
  ["M9", 200.400, 309.120],
  ["M9", 200.400, 311.120],
  ["M9", 200.400, 313.120],
  ["M9", 200.400, 315.120],
  ["M9", 200.400, 317.120],
  ["M9", 200.400, 319.120],
  ["M9", 200.400, 321.120],
  ["M9", 200.400, 323.120],
  ["M9", 200.400, 325.120],
]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "srs_part"
lef = "$part_views/srs_part.lef"
gds = "build/srs_part/final/srs_part.gds"
lib = { slow = "$part_views/srs_part_slow.lib", typical = "$part_views/srs_part_typical.lib", fast = "$part_views/srs_part_fast.lib" }
report = "build/signoff/srs_part_1228/report.json"

# Release 1.6 goals, set before the grade's layouts that follow its plan
# ("Release 1.6 plan: the 1,228.8 MHz grade"); in ns and mW. Setup keeps
# 10 ps in hand, as in releases 1.4 and 1.5.
[[goal]]
figure = "setup_slack_ns"
min = 0.010

# Standard-cell power at most release 1.5's 3.1545 mW (run R8, the ECO's
# top) scaled by the clock, 1,228.8 / 1,105.92, and 5% more; the partitions
# count in their own run
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 3.68

# The cells' own leakage at most the plan's ceiling for 5% SLVT; sign-off's
# leakage less that of the two reference macros, 0.1289 mW each by their
# Liberty
[[goal]]
figure = "cell_leakage_mw"
value = "leakage_power_mw - 0.2578"
max = 0.0349

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after a first global placement"

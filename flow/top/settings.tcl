# Top flow settings

set design srs_top
set build_dir $::env(BUILD_DIR)
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set part_views build/srs_part/views

# Constraints that the layout steps time and repair; shift brings the hold
# of the scan chains
set flow_sdc(func) constraints/srs_top_func.sdc
set flow_sdc(mbist) constraints/srs_top_mbist.sdc
set flow_sdc(shift) constraints/srs_top_shift.sdc

# Floorplan: two partitions on each side of the spine, the west pair mirrored
# so that every partition's ports face the spine
set site asap7sc7p5t
set route_layers {M2 M7}
set spine_width 36.0
set partition_channel 10.8
set partitions {
  u_part_nw {west north MY}
  u_part_sw {west south MY}
  u_part_ne {east north R0}
  u_part_se {east south R0}
}
set macro_halo 0.54
set block_halo 1.08

# Reference macros stacked at the spine's vertical centre, pins to the west
set reference_macros {fakeram_256x128 *ref_store* 2}
set reference_orient R0

# Ports: samples on the north edge of the spine, everything else on the
# south edge, with clk at its centre
set pin_layers {M5 M7}
set north_pins {smp_tvalid smp_tready smp_tuser[*] smp_tdata[*]}
set south_pins {
  {rpt_tvalid rpt_tready rpt_tlast rpt_tdata[*]}
  {ring_rst_n ring_clk ring_in[*] ring_out[*]}
  {rst_n test_mode mbist_mode scan_en}
  {scan_in[*]}
  {scan_out[*]}
}
set centre_pin clk
set pin_pitch 0.096

# Power grid: the partitions' cell straps, then a mesh of M7 to M9 over all,
# fed by flip-chip bumps on a 40 um grid, VDD and VSS in a checkerboard
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set straps {
  M3 {0.090 5.400 1.350}
  M5 {0.120 5.400 2.700}
  M6 {0.288 5.400 1.080}
}
set mesh {
  M7 {0.544 5.400 0.500}
  M8 {1.600 10.000 2.000}
  M9 {1.600 10.000 2.000}
}
set bump_pitch 40.0

# Scan
set scan_max_chain 400
set scan_band_height 10.8
set scan_end_barred {*meta*}

# Placement and repair
set place_density_margin 0.10
set layout_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* ICG*}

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

# A metal-only ECO draws its wires below V5, which with every mask above it
# stays as released
set eco_route_layers {M2 M5}
set eco_held_layers {M6 M7}
set spine_width 36.0
# The channel between north and south partitions is 32 rows (8.64 um), so
# that the north partitions start on a multiple of 0.192 um, where the M4 and
# M6 tracks of the top meet those of their ports
set partition_channel 8.64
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
# fed by flip-chip bumps on a 40 um grid, VDD and VSS in a checkerboard. M8
# and M9 straps stay under the kit's largest width of 2 um, and the M9 pitch
# puts at least two straps of each net under every 16 um pad.
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set straps {
  M3 {0.090 5.400 1.350}
  M5 {0.120 5.400 2.700}
  M6 {0.288 5.400 1.080}
}
set mesh {
  M7 {0.544 5.400 0.500}
  M8 {1.900 8.000 2.000}
  M9 {1.900 6.400 2.000}
}
set bump_pitch 40.0

# A bump's pad is 16 um wide, and it feeds each M9 strap under it every 2 um
set bump_width 16.0
set bump_feed_step 2.0

# Scan: the ring node's chains, RING_SCAN_CHAINS of the project package, are
# the last scan ports
set scan_max_chain 400
set ring_scan_chains 2
set scan_band_height 10.8
set scan_end_barred {*meta*}

# Placement and repair: the density margin, the test controls that every
# mode holds constant, and the cells that synthesis bars
set place_density_margin 0.10
set reference_read_macros {*u_ref_store*u_macro}
# The reference store's read registers and its bank and quarter selects,
# which global placement drew 28 um from the macros toward their loads
set reference_read_registers {u_spine.u_ref_store.read_data* u_spine.u_ref_store.select_bank* u_spine.u_ref_store.select_quarter*}
set test_controls {test_mode mbist_mode scan_en}
set layout_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* ICG*}

# Clock tree and routing; skew and hold margin in ps
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer BUFx16f_ASAP7_75t_R
set cts_max_skew 30
set partition_feed_root BUFx16f_ASAP7_75t_R
set partition_feed_leaf BUFx12f_ASAP7_75t_R
set clock_trunk_layers M6-M7
set hold_margin 10

# Setup margin of each repair in ps: sign-off's extraction read the worst
# input path 7 ps worse than the router's own estimate
set setup_margin 15

# Power recovery: setup slack in ps that the threshold swap keeps at every
# endpoint. The layout tool's extraction reads most of the top's worst ends
# 4 ps worse than sign-off's, but the BIST clock gate's enable 6 ps better
# (run R5), so the swap keeps the 10 ps that sign-off's goal asks, the 6 ps,
# and 2 ps for the partition views.
set recover_setup_margin 18

# Fill: filler cells of every flavour only, since the metal of a decap cell
# could meet the routed wires; each flavour's implant takes its own fillers
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Spare cells: 40 groups of seven cells, about 1% of the spine's logic, six of
# them beside the register file, the scheduler and the report path. The kit
# has no mux cell, so an AO22 with its own select inverter stands in for one.
set spare_groups 40
set spare_focus {
  u_spine.u_regs.* 2
  u_spine.u_sched.* 2
  u_spine.u_report.* 2
}
set spare_kinds {
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  inv INVx1_ASAP7_75t_R
  ao21 AO21x1_ASAP7_75t_R
  mux AO22x1_ASAP7_75t_R
  mux_select INVx1_ASAP7_75t_R
  dff DFFHQNx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R

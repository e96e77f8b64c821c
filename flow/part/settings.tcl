# Partition flow settings

set design srs_part
set build_dir $::env(BUILD_DIR)
set flow_dir [file normalize [file join [file dirname [info script]] ..]]

# Constraints that the layout steps time and repair; shift brings the hold
# of the scan chains
set flow_sdc(func) constraints/srs_part_func.sdc
set flow_sdc(mbist) constraints/srs_part_mbist.sdc
set flow_sdc(shift) constraints/srs_part_shift.sdc

# Floorplan
set row_count 640
set start_utilization 0.53
set site asap7sc7p5t
set route_layers {M2 M6}
set pin_edge west
set pin_layers {M4 M6}
set macro_halo 0.54

# Macro groups: master, instance pattern, count
set macro_groups {
  acc  {fakeram_256x128    *acc*  2}
  bank {fakeregfile_128x64 *      8}
  ring {fakeram_256x128    *ring* 4}
}

# Columns from the west (spine-facing) edge to the east edge. A macro column
# lists its macros from north to south with their orientations, and a logic
# channel takes its share of the width left over by the macros and halos.
set columns {
  {channel io     0.25}
  {macros  acc    {0 R0 1 R0}}
  {macros  bank   {0 MY 1 MY 2 MY 3 MY}}
  {channel fft    0.55}
  {macros  bank   {4 R0 5 R0 6 R0 7 R0}}
  {macros  ring   {0 MY 2 MY}}
  {channel window 0.20}
  {macros  ring   {1 R0 3 R0}}
}

# Ports on the west edge from north to south, grouped as the spine sends and
# takes them. The centre group is split around clk, which sits at the middle
# of the edge, so the four reference paths of the top have one length.
set pin_groups {
  {scan_in[*]}
  {smp_valid smp_mark smp_data[*]}
  {cmd_valid cmd_op[*] cmd_seg0[*] cmd_seg1[*] cmd_block cmd_first cmd_long cmd_shift[*]}
  {rst_n cg_en}
  {ref_valid ref_data[*]}
  {prof_valid prof_data[*]}
  {bist_start bist_done bist_fail[*]}
  {test_mode mbist_mode scan_en}
  {scan_out[*]}
}
set centre_group 4
set centre_pin clk
set pin_pitch 0.384
set pin_group_gap 2.0

# Power grid: width, pitch and offset of each layer's straps in um. The M6
# straps are the partition's supply pins, and no port may lie on their tracks.
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set straps {
  M3 {0.090 5.400 1.350}
  M5 {0.120 5.400 2.700}
  M6 {0.288 5.400 1.080}
}

# Read registers of the accumulator and the ring, their bank select and their
# clock gate: those that global placement leaves farther than 12 um from the
# macros' pins are held in a region 4 um deep outside the accumulator's halo,
# or in the channel between the ring's two columns, sized for a quarter of its
# rows to be filled
set read_register_reach 12.0
set read_regions {
  accumulator {u_accum.g_macro*} {u_accum.read_data* u_accum.read_macro_back* u_accum.u_read_gate.*} 4.0 0.25
  ring {u_ring.g_macro*} {u_ring.read_data* u_ring.read_macro_back* u_ring.u_read_gate.*} 0 0.25
}

# Scan: chains of at most 400 flops, ordered through bands of 40 rows
set scan_max_chain 400
set scan_band_height 10.8
set scan_end_barred {}

# Placement and repair: the density margin, the test controls that every
# mode holds constant, and the cells that synthesis bars, but for the scan
# flops that the swap brings in
set place_density_margin 0.10
set test_controls {test_mode mbist_mode scan_en}
set layout_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* ICG*}

# Clock tree and routing; skew and hold margin in ps
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer BUFx16f_ASAP7_75t_R
set cts_max_skew 30
# Hold margin 6 ps on top of the constraints' 8 ps: in release 1.2, 215 of
# the partition's 792 hold cells served ends that met hold without them but
# within the 10 ps margin then used (run B1)
set hold_margin 6

# Setup margin in ps of the repairs and of the hold repair; the layout
# tool's extraction read the worst ends 4 to 8 ps worse than sign-off's (run
# R5), and at 813.8 ps sign-off's goal is +10 ps (release 1.6 plan, Margins)
set setup_margin 15

# Constant macro pins share a tie cell in groups of 8 along the macro's edge;
# one tie for a register file's 64 write mask pins left 96 routing faults
# beside the pins, groups of 16 left 17, groups of 8 none
set macro_tie_group 8
# and stand 2 um off the macro's edge: beside the pins they left a read data
# pin of a register file without access
set macro_tie_gap 2.0

# Power recovery: setup slack in ps that the threshold swap keeps at every
# endpoint
set recover_setup_margin 15

# Fill: filler cells of every flavour only, since the metal of a decap cell
# could meet the routed wires; each flavour's implant takes its own fillers
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Spare cells: 34 groups of seven cells, about 1% of the logic, two of them
# beside the control. The kit has no mux cell, so an AO22 with its own select
# inverter stands in for one.
set spare_groups 34
set spare_focus {u_ctrl.* 2}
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

# Netlist and estimated wires of the placed top for flat timing

# Read the placed top as its flow stage does, with the partitions as the
# boxes of their views
source flow/top/settings.tcl
source $flow_dir/common/platform.tcl
source $flow_dir/top/partition_views.tcl
set stage $::env(FLAT_PLACED_STAGE)
set out_dir $::env(FLAT_PLACED_DIR)
read_db $build_dir/$stage.odb
source $platform_dir/setRC.tcl

# Write the netlist, then the wires that the placement gives every net of
# the top; the partitions' own nets come from their extraction
file mkdir $out_dir
write_verilog $out_dir/srs_top.v
estimate_parasitics -placement -spef_file $out_dir/srs_top.spef
puts "flat timing: netlist and estimated wires of $stage written to $out_dir"

# Partition views for the top

# The abstract, and the timing view of each corner that the stage reads
read_lef $part_views/srs_part.lef
foreach corner $lib_corners {
  set known [libraries_since {}]
  read_liberty $part_views/srs_part_[dict get $corner_roles $corner].lib
  lappend corner_libs($corner) {*}[libraries_since $known]
}

# Partition views for the top

read_lef $part_views/srs_part.lef
read_liberty $part_views/srs_part_[dict get {SS slow TT typical FF fast} $lib_corner].lib

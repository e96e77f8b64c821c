# Routing of clock trunks that must match

# Keep nets on a layer range and within a micron of each other's length:
# with the layers of the clock alone, the router took the south trunk of the
# partitions' H 6 um along M5, and the south pair arrived 7.7 ps late at SS
# (run G4)
proc route_matched {nets layers} {
  set_net_routing -layers $layers -match_length 1 $nets
}

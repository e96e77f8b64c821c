# Tool settings of the project's own checks

# Wires that the layout tool estimates from a placement leave out the few
# nets whose driver abuts its loads, such as the tie cells beside the reset
# synchronizers (STA-3366); a routed top has them all
PLACED_TIMING_ALLOW := STA-3366

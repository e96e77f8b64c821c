# Clock crossings and asynchronous resets

# clk and ring_clk are asynchronous, and every crossing ends on a two-flop
# synchronizer or on a word that a synchronized handshake holds. Bound each
# crossing into ring_clk by one ring_clk period, the least time that the
# ring side's synchronizer takes.
set_max_delay -ignore_clock_latency $ring_period -from [get_clocks clk] -to [get_clocks ring_clk]

# Bound each crossing into clk by one clk period, the least time between a
# handshake request reaching the clk synchronizer and the held word being taken.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]

# A crossing has no hold relation, because the receiving clock has no phase
# to the sending one.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The same holds for crossings into clk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# rst_n asserts asynchronously and is released through its reset
# synchronizer: bound its wire by one clk period.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]

# The release is retimed by the synchronizer, so rst_n has no hold relation.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is released through its own synchronizers in both domains:
# bound its wire by one ring_clk period.
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]

# The release is retimed in both domains, so ring_rst_n has no hold relation.
set_false_path -hold -from [get_ports ring_rst_n]

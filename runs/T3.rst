T3: top through placement
=========================

Run T3 placed the top with the partition views of run P3, a buffer on every
port and the 90 ps scan budget. At the slow corner with ideal clocks and
estimated wires:

.. code-block:: text

   detail_place: func setup slack -22.76 ps
   detail_place: func hold slack 12.78 ps
   detail_place: mbist setup slack -22.76 ps
   detail_place: mbist hold slack 12.78 ps

The miss is within 5% of the period. The top's floorplan check passed
(orientation, keep-outs, ports, 13 chains of at most 392 flops, layers up to
M7 for signals and M9 for supply), and the early sign-off of its constraints
passed all but the scan ports, whose budget needs an entry in the top's
configuration.

Paths within 40 ps of the period move between runs of the same netlist. The
ones seen in T2 and T3, for the RTL owners:

==================================================== =========== ==========
Path                                                 Gates       Worst seen
==================================================== =========== ==========
``u_spine.u_sched.timer[0]`` to                      8 and a     -22.8 ps
``u_spine.u_sched.part_cmd_shift[*]``                long wire
``u_spine.u_sched.multiply_left`` to                 15          -36.1 ps
``u_spine.u_sched.state[1]``
``u_spine.u_ring_node.xfer_index[*]`` (ring_clk) to  14          -15.2 ps
``u_spine.u_sched.state[1]`` and
``u_spine.u_report.drop_count[4]``, under the
904.2 ps crossing bound
``u_spine.u_ref_store.g_macro[1].u_sram.u_macro``    12 after    -31.6 ps
to the collar's ``fail`` register                    the macro
==================================================== =========== ==========

The third path decodes the held ring word in ``clk`` logic without first
capturing it in a ``clk`` register. Hold repair, the clock tree, routing and
the partitions' internal paths at the top (flat timing) were not run.

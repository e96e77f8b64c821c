T5: top routing and the north partitions' ports
===============================================

Run T5 took the committed package (12 core chains and 2 ring chains in the
spine) through the scan stitch, placement and clock tree of the top, with
the views of the routed partition of run P5, and stopped at detailed routing:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_part_ne/prof_data[1] (srs_part). 152 pins have none

All 76 failing ports are on M6, in both north partitions (orientations N and
FN). The partitions' M6 ports lie on the partition's own M6 tracks, whose
pitch is 0.064 um. The north partitions started at y = 183.6 um (640 rows and
a channel of 40 rows), which is not a multiple of 0.064 um, so their M6 ports
lay between the top's tracks. Their M4 ports (pitch 0.048 um) were on track.

The channel is now 32 rows (8.64 um), so the north partitions start at
181.44 um, a multiple of 0.192 um, on the tracks of both layers. The top's
floorplan stops on a partition that starts off the tracks of any layer of its
ports.

================================== ============= =============
Figure                             T5            T6
================================== ============= =============
Channel                            10.8 um       8.64 um
Die height                         356.4 um      354.24 um
Ports without an access point      152           0
================================== ============= =============

The stitch made 12 chains of 369 flops on ``clk`` and 2 of 196 on
``ring_clk``. The tree gave +26.45 ps of setup and +10.0 ps of fast-corner
hold on estimated wires.

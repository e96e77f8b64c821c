T6: top routing at the partitions' edges
========================================

With the ports on track, detailed routing of the top ended with five
violations, all at the partitions' spine-facing edges:

.. code-block:: text

   Violations left: 4 Short on M3, 1 Short on M6.
     1 at ( 104.90 44.20 ) - ( 104.92 46.01 ): more nets than tracks
     1 at ( 104.82 304.96 ) - ( 104.92 304.99 ): pins or wires hemmed in by obstructions or supply wires

The four M3 shorts lie in the last track inside each partition, beside the
scan outputs 11 to 15, at the same place in all four. The partition's
abstract left gaps between its shapes there, so the router ran M3 wires
inside the partition to reach the ports from below, and ran out of room. In
the GDS such wires would also meet the partition's own metal.

The abstract now blocks every layer from M1 to M6 over the whole partition,
its ports excepted, and the top routes only M7 above a partition. Detailed
routing then ended with no violation.

================================== ============= =============
Figure                             T6            T7
================================== ============= =============
Router violations left             5             0
Setup after routing (flow, slow)   --            +8.46 ps
Hold after routing (flow, fast)    --            +13.09 ps
================================== ============= =============

P2: placed partition and the complex multiplier
===============================================

With the smaller keep-outs the partition placed and stitched, and the first
early sign-off of its constraints failed only on the macros' derate and on
port budgets that the unlocked configuration did not yet state:

.. code-block:: text

   fail derate/func: u_accum.g_macro[0].u_sram.u_macro, ... and 11 more:
     derated 5%, with a typical view only (at least 10% each way)

The macros' Liberty is one typical view for every corner, so they now carry a
10% derate, early and late. With it the placed partition missed by 49.5 ps
(ideal clocks, estimated wires):

============ ==========================================================
Start        ``u_fft.gen_unit[1].u_bfly.u_cmul.rr_low[25]``
End          ``u_fft.gen_unit[1].u_bfly.u_cmul.p_re[18]``
Cells        15, five of them FAx1 in one carry chain
Arrival      887.8 ps against 838.3 ps required
============ ==========================================================

The path is the sum of the partial products of one complex multiplier
output in a single stage. It is listed for the RTL owners rather than hidden
by settings. In run P3, from the same netlist, timing repair met it, so it is
a risk for later RTL changes rather than a failure today.

================ ======== ========
Figure           P2       P3
================ ======== ========
Setup WNS        -49.5 ps +26.7 ps
Setup TNS        -109.7   0
Hold (no repair) -7.8 ps  -6.4 ps
================ ======== ========

Hold is repaired only from the clock tree on, so the hold figures at
placement are not judged.

T1: too few spine scan chains
=============================

The first top run placed the spine round the four partition views and
stopped at the scan stitch:

.. code-block:: text

   scan stitch: 4489 flops on clk need chains of 1123, over 400

The spine has 4,489 scan flops on ``clk`` and 392 on ``ring_clk``, and the
project package gives it four core chains and one ring chain. Four chains
would hold 1,123 flops each. At least twelve core chains are needed (375
flops each), and the ring chain is 8 flops short of its limit. The package
is not this flow's to change, so the finding went to its owners, and runs T2
and T3 used a private copy of the RTL with twelve core chains.

Global placement of this run missed by 165.5 ps (TNS -2,508 ps); the cause
is in T2.

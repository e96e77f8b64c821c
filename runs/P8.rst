P8: single-cut vias on the macros' rails
========================================

Run P8 is run P7 with the macros' M4 rails joined to the M5 straps by the
kit's single-cut via, after the DRC of run T7 found the two-cut pads. The
power grid step now warns on 220 crossings at the macros' edges where the
via does not fit (PDN-0110), and every shape of both nets is still joined.

The partition's whole sign-off again passed all but the netlist simulation
of the ``mbist`` bench run. It failed the same way after the bench changed
to match the faulty macro by its plain instance path, because the sign-off's
netlist simulation names the macro ``\u_u_ring.g_macro[2].u_sram.u_macro``,
with a prefix that the RTL path lacks:

.. code-block:: text

   mbist: BIST with a fault in macro 16 at word 163 bit 73: done after 5166 cycles, fail bits 0000 0000 0000 0000, STATUS 0048
   mbist: ERROR fault in u_part_ne.u_ring.g_macro[2].u_sram.u_macro: MBIST_FAIL1 reads 0000, expected 0001
   SIGNOFF FAIL srs_part (not signed off): 26 passed; failed: gatesim

================================== ============ ============
Figure                             P7           P8
================================== ============ ============
M4 pads of two least widths        4,998        0
Setup, slow corner                 +29.91 ps    +37.22 ps
Hold, fast corner                  +11.09 ps    +9.99 ps
Static drop                        0.48%        0.55%
Cell area                          3,897 um2    3,907 um2
DRC markers beyond stock rules     0            0
================================== ============ ============

The single cuts raise the drop inside the partition by 0.07 points.

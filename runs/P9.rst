P9: partition sign-off with the bench's fault naming mended
===========================================================

Run P9 is the layout of run P8, built again from the same netlist: the
partition's RTL changed only in its assertions (commit 62a5e82), and the
synthesized netlist was byte for byte the one before, so every layout
figure repeated. The bench's fault package now compares the faulty macro's
path name by name with leading ``u_`` removed (commit 776102c), so the stuck
bit lands in the flattened netlist's ``\u_u_ring.g_macro[2].u_sram.u_macro``.

The whole sign-off at commit bb67dff, with the ``srs_part:gatesim`` row
taken off the pending list:

.. code-block:: text

   PASS  gatesim      19 of 19 items passed, 582 s
   drop/VDD: 0.35386 % (at most 1), 2.48 mV
   drop/VSS: 0.55171 % (at most 1), 3.86 mV at u_fft.u_store.gen_bank[6].u_rf.u_macro
   SIGNOFF PASS srs_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

A first run of the same sign-off, started before that row was removed, ended
FAIL only because nothing failed under it any more; the layout was rebuilt
under it by a change to the flow's tool settings, and gave the same figures.

================================== ============ ============
Figure                             P8           P9
================================== ============ ============
Setup, slow corner                 +37.22 ps    +37.22 ps
Hold, fast corner                  +9.99 ps     +9.99 ps
Static drop (VSS)                  0.55%        0.55%
Cell area                          3,907 um2    3,907 um2
Power on the workload              72.3 mW     72.3 mW
Verdict                            FAIL         PASS
================================== ============ ============

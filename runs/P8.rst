P8: single-cut vias on the macros' rails
========================================

Run P8 is run P7 with the macros' M4 rails joined to the M5 straps by the
kit's single-cut via, after the DRC of run T7 found the two-cut pads. The
power grid step now warns on 220 crossings at the macros' edges where the
via does not fit (PDN-0110), and every shape of both nets is still joined.

The partition's whole sign-off again passed all but the netlist simulation
of the ``mbist`` bench run, before the bench learned to find the faulty
macro in a netlist:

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

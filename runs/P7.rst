P7: partition sign-off
======================

Run P7 is run P6 with the test controls buffered. Its whole sign-off passed
every check but the netlist simulation of the ``mbist`` bench run, which
fails as in run P6, and it wrote the partition's figures to
``runs/signoff.csv``.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   FAIL  gatesim      16 of 18 items passed
   SIGNOFF FAIL srs_part (not signed off): 26 passed; failed: gatesim

====================================== ========== ==========
Figure                                 P6         P7
====================================== ========== ==========
Pins over the slew limit, slow corner  40         0
Setup, slow corner (func, mbist)       +29.75 ps  +29.91 ps
Hold, fast corner                      +9.21 ps   +11.09 ps
Hold, slow corner                      --         +30.68 ps
Clock latency (slow), skew             --         288 ps, 22.9 ps
Clock slew at the registers (typical)  --         28.3 ps
Static drop (1.0% allowed)             --         0.48% (3.38 mV)
Power on the workload                  72.3 mW    72.3 mW
Cell area, placed cells                3,900 um2  3,897 um2, 27,447
Utilization, macros included           --         84.3%
Wire length                            291,180 um 292,759 um
====================================== ========== ==========

No path misses timing. The macros' power is 64.9 of the 72.3 mW, from the
estimates of the specification, so the power and the drop are estimates.
DRC ran on 40 of the die's 198 windows and found no marker beyond the 11
rules that stock blocks break too. LVS traced the GDS's metal and vias to the
cells' pins, with the macros as black boxes, since they have no layout.

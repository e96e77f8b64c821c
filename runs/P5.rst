P5: partition to GDS and its first whole sign-off
=================================================

Run P5 took the partition of run P4 on through fill, streaming and the
timing views, and ran the whole sign-off on it. Four changes came first:

* Every layout stage now reads the slow and the fast corner and times each
  mode in a scene of each, so that hold is repaired at the fast corner too.
  Before this the flow repaired only the slow corner, and the routed
  partition of run P4 met fast-corner hold by 2.06 ps, on the chip enable of
  a ring macro.
* A last stage places filler cells, checks the antennas (the kit has no
  antenna rules) and writes the final DEF, netlist and SPEF.
* The GDS is streamed from that DEF with the platform's layer map, each cell
  an instance of the kit's own layout.
* The timing views are written from the final layout behind the built tree,
  on extracted wires, one corner a session.

The sign-off ran while the collars' RTL was being changed, so its RTL checks
compared the layout with newer RTL than it was built from. Two findings were
the flow's own:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ref_valid
   FAIL  electrical   13 of 19 items passed
           fail slew/func/SS: 86 pins over; worst u_accum.g_macro[0].u_sram.u_clock_gate.u_icg/SE 0.4708 ns (at most 0.32)

``ref_valid`` is read only by an assertion, because the reference beats come
at a fixed lead after the command. It is now listed as an unread input of the
partition, with that reason. The slews are on the nets of ``scan_en`` and
``test_mode``, which the case analysis of every mode holds constant; the next
two runs deal with them.

====================================== ========== ==========
Figure (sign-off)                      P4 (flow)  P5
====================================== ========== ==========
Setup, slow corner                     +16.76 ps  +31.82 ps
Hold, fast corner                      +2.06 ps   +9.66 ps
Static drop                            --         passed
DRC, LVS, routing                      --         passed
Cell area                              4,246 um2  4,299 um2
====================================== ========== ==========

From this run on, the hold figures of ``runs/runs.csv`` are at the fast
corner.

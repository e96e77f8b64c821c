P3: partition through routing
=============================

Run P3 took the same RTL as P2 through clock tree and routing, after four
changes to the flow:

* Seventeen ports on M6 had no access point in detailed routing,
  because an M6 supply strap ran beside each of them. A port
  that would fall within 0.39 um of a strap's centre now goes on M4.
* The modes' scenes were defined after their constraints, and the
  constraints ask for the registers' clock arrival once the tree is built.
  Each scene is now defined first.
* The router stops on the LEF's density rules, which it has no step for.
  That message is let through for routing only, since the DRC deck judges
  density.
* Every port now gets a buffer before the placement repair, as sign-off's
  electrical check asks.

All figures are at the slow corner, with the func, mbist and shift
constraints loaded together:

============ ============ ============ ============ ===============
Stage        func setup   mbist setup  shift setup  hold, all modes
============ ============ ============ ============ ===============
Placement    +20.76 ps    +20.76 ps    --           +12.69 ps
Clock tree   +25.13 ps    +25.13 ps    +5,554 ps    +12.85 ps
Routed       +27.92 ps    +27.92 ps    +5,565 ps    +20.98 ps
============ ============ ============ ============ ===============

The routed figures use extracted parasitics. The tree has a latency of 302 to
311 ps and a skew of 9 ps. Detailed routing ended with no violation. Cell
area grew from 3,895 um\ :sup:`2` (scan netlist) to 4,165 um\ :sup:`2`
routed, 7%. 7,207 of the 27,230 cells are LVT and none is SLVT.

.. code-block:: text

   route: func setup slack 27.92 ps
   route: func hold slack 20.98 ps

The placed partition passed the floorplan check, which was also run on
damaged copies to see it fail:

=============================================== ======================================
Input                                           Result
=============================================== ======================================
The placed DEF                                  6 passed, 0 failed
``smp_data[7]`` moved 5 um into the die         ``FAIL pins: smp_data[7] off the west
                                                edge``
``u_ring.g_macro[1]`` turned to FN              ``FAIL orientation: ... FN, planned
                                                R0``
Chains 0 and 1 joined into one                  ``FAIL scan: a chain of 572 flops,
                                                over 400``
No placed DEF                                   ``FAIL check could not run: no file``
A component line without its dash               ``FAIL check could not run: cannot
                                                read component``
=============================================== ======================================

The early sign-off of the partition's constraints passed (lock, placement
taps, constrained, exceptions, sdc) on the placed DEF, with the port budgets
of the partition written into a trial configuration. Not run yet: hold at the
fast corner, sign-off timing, the drop analysis, the GDS and its DRC and LVS.
The RTL was a snapshot taken while its owners were still changing it.

The flow itself was also run on damaged inputs, to see each stop. The tool's
own lines are in the log excerpts of the tools, under P3.

============================================== =========================================
Damage                                         Stop
============================================== =========================================
An SDC line naming a port that does not exist  the stage that reads it stops on the
                                               unmatched name
A false path from the scan inputs              detailed placement fails on 16
                                               unconstrained endpoints
A ring macro moved onto its neighbours         detailed placement fails its placement
                                               check
One cell's VDD pin cut from its net            detailed placement fails its supply
                                               check
============================================== =========================================

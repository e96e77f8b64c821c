T9: top with the CFAR's clock gate, signed off
==============================================

Run T9 built the top again after two RTL changes: the CFAR's clock gate in
the spine (commit e7f00af, for the idle-power miss of run C1) and the
partition's assertions armed by their reset (commit 62a5e82, for the
gate-level failures of run T8), with the bench's macro fault matched name by
name (commit 776102c). The partition's netlist and layout were those of run
P9. The flow's stage summaries:

.. code-block:: text

   synthesis: 16907 cells, 4855 of them registers; the clock of 904 ps is missed by 6 ps, by an estimate
   detail_place: func setup slack 1.59 ps, hold at fast -0.91 ps
   cts: func setup slack 6.08 ps, hold at fast 10.19 ps
   route: func setup slack 19.76 ps, hold at fast 14.98 ps
   finish: 0 antenna violations

The whole sign-off at commit bb67dff, after run P9 and with the pending
rows of the gate-level runs and the levels removed, passed every check but
``record``: the wire length had fallen 3.6% below run T8's recorded figure.
The same sign-off with ``--record`` renewed ``runs/signoff.csv``:

.. code-block:: text

   PASS  gatesim      18 of 18 items passed
   PASS  levels       1 of 1 items passed
   PASS  mutants      2 of 2 items passed
   drop/VDD: 1.2087 % (at most 1.5), 8.46 mV at clkbuf_1_0__f_clk (129.006, 171.99)
   drop/VSS: 1.4284 % (at most 1.5), 10 mV at u_part_se (187.245, 84.78)
   SIGNOFF PASS srs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

====================================== ============ ============
Figure                                 T8           T9
====================================== ============ ============
Setup, slow corner                     +22.78 ps    +17.21 ps
Hold, fast corner                      +14.98 ps    +14.74 ps
Drop on VDD                            1.23%        1.21%
Drop on VSS                            1.44%        1.43%
DRC markers beyond stock rules         0            0
Clock latency (slow)                   466 ps       477 ps
Clock skew                             12.7 ps      23.1 ps
Clock slew at the registers (typical)  31.3 ps      31.0 ps
Power on the workload                  310.9 mW     305.9 mW
Cell area, placed cells                3,460 um2    3,502 um2
Wire length                            274,466 um   264,678 um
Synthesis cells                        16,823       16,901
====================================== ============ ============

Its mutant check caught 26 of 30 and 19 of 20 in control, and coverage
reached 99.0% of lines and 98.6% of branches.

The worst setup path now runs from ``rpt_tready`` into the report queue. The
CFAR's 2,573 registers now hang below their own clock gate, and the clock
skew rose by 10 ps; which branch sets it was not traced. The macros' power is 301.5 of the
305.9 mW, from the estimates of the specification, so the power and the drop
are estimates. DRC ran on 173 of the die's 864 windows.

T13: registered report ready, no hand-placed clock delay, balanced partition clocks
===================================================================================

Run T13 is the top of release 1.1: the report output ends in a skid buffer
with a registered ready (commit a7f8892), the report queue's delay buffers
are gone from the clock stage, the spine's east edge is rounded down to a
site, and the four partition clock pins are fed from an H of their own. The
partition is run P11's, its netlist and DEF byte for byte the same; only its
GDS was streamed again, now without time stamps. The top was built from
synthesis to GDS (layouts a to c below), timed by sign-off's timing group
after each, and then signed off whole with ``--record``.

Layouts
-------

========= ======================================================= ========== ======== =========== ===========
Layout    Change                                                  Setup SS   Hold FF  Reg. skew   Port skew
========= ======================================================= ========== ======== =========== ===========
T12       report queue one buffer late (release 1.0)              +22.51 ps  +10.94   53.4 ps     41.6 ps
a         skid buffer, delay buffers taken out                    +38.14 ps  +12.51   23.0 ps     13.4 ps
b         east edge rounded down, leaf buffers as the tree built  not timed  not timed not timed  not timed
c         b with the H to the partition clock pins                +31.04 ps  +12.82   23.5 ps     12.1 ps
d         c with the reference read registers in a region         stopped at global route (overflow)
e         c with those registers moved into the strip             +46.33 ps  +13.23   23.9 ps     17.4 ps
========= ======================================================= ========== ======== =========== ===========

Setup, hold and the skews are sign-off's (``--only timing`` for a, c from
its own extraction, and the whole run for e). Layout c failed the targets
check: the broadcast to the west partitions had pulled 15 of the reference
store's 64 read registers into the channel, one 26.4 um from the macros'
pins (at most 20 um). An inclusive region over the strip between the west
partitions and the macros (d) left global routing with overflow up to 610%
near the south-west partition's corner, and was taken back. Layout e moves
the 16 registers that global placement left outside the strip into it, and
detailed placement legalizes them; the farthest then lies 11.1 um from the
pins. Layout b was only checked by ``make clock-pins``, which failed
it: with short branches the tree builder still hung the north pair on one
leaf buffer and gave each south pin its own, so the pins spread 12.9 ps at SS
and 8.6 ps at FF.

The long branches
-----------------

The abstract of ``srs_part`` blocks M1 to M6 over its whole outline, and its
clock port is an M4 shape on the spine-facing edge, under that blockage. The
router's gcells are 0.57 um wide from x = 0. With the east partitions at
x 136.836 um the gcell column holding their clock ports lay 94% under the
blockage (87% on the west side), the router closed it on M2 to M6, and the
only way in was down the column on M7 from the channel. In T12 both east
branches took it:

.. code-block:: text

   clknet_leaf_0_clk (ne)  M4 ( 119241 267852 ) ( 121644 * )  M6 ( 121644 267280 ) ( 123664 * )
                           M7 ( 123664 200592 ) ( * 267280 )  M6 ( 123664 200592 ) ( 126736 * )
                           M7 ( 126736 184080 ) ( * 200592 )  M6 ( 126736 184080 ) ( 136656 * )
                           M7 ( 136656 184080 ) ( * 267792 )  M4 ( 136716 267852 ) ( 136860 * )

No power shape lies on M4 within a gcell of either port, global routing
reported no overflow, and a 40 um cap on the two nets left their guides as
they were, so the short way was closed, not dearer. Moving the east
partitions 1, 2, 3, 4, 6 or 9 sites nearer the spine on a copy of T12's
clock-tree database sent both branches straight at global route. The
floorplan now rounds the east edge down (x 136.782 um, die 237.600 um
wide), and the route stage stops when a partition clock branch is guided
more than twice its pins' spread plus 20 um. Run on T12's guides that guard
would have stopped at ne (208.6 um of guides for 36 um) and se (196.1 um
for 17 um). A fix that does not depend on the gcell grid would pull the
abstract's blockage back from the ports; it belongs to the partition's
views and was not tried.

Partition clock pins
--------------------

Each corner timed in a session of its own (``make clock-pins``), rising
edge, late arrival with the 1.05 derate. T12's figures are from the flow's
extraction, layout e's from sign-off's:

========== ============================== ============================== ===================
Pin        T12: SS / FF late, slew (ps)   e: SS / FF late, slew (ps)     Branch, T12 and e
========== ============================== ============================== ===================
u_part_nw  240.6 / 135.2, 72.0 / 29.6      240.0 / 142.7, 22.2 / 13.1      18.6 and 18 um
u_part_ne  268.8 / 161.9, 114.3 / 92.9     239.8 / 142.6, 22.1 / 12.9      185.3 and 18 um
u_part_sw  231.7 / 135.0, 23.4 / 13.2      238.8 / 141.6, 22.9 / 13.2      19.0 and 18 um
u_part_se  273.5 / 168.5, 120.9 / 103.1    238.6 / 141.4, 22.8 / 13.0      191.5 and 18 um
Spread     41.8 / 33.5                     1.4 / 1.3
========== ============================== ============================== ===================

With the flow's own extraction layout e gives 234.2 to 235.7 ps and 138.0
to 139.4 ps (spread 1.5 and 1.4 ps), and layout c gave 245.1 to 248.9 ps
and 141.1 to 144.2 ps (3.8 and 3.1 ps), the north arm early.

The partition's own sign-off drives its clock port from the SDC's
BUFx4_ASAP7_75t_R, which gives 20.0 ps of slew at SS and 10.2 ps at FF at
the port (a session on P11's database with its own parasitics and functional
constraints). The pins now see 22.1 to 22.9 ps and 12.9 to 13.2 ps, about
3 ps slower, against up to 121 ps in T12. The partition's constraints count
its port budgets from the mean arrival at its own registers, so the one
constraint set now meets the same clock edge in all four places, within
1.4 ps. The legalizer moved the H's root about 9.6 um east of the centre
line in layout c, beside the reference macro there, which lengthens both
arms alike.

Flat timing
-----------

The flat check (``make checks``: both netlists, each instance with its own
parasitics, one scene per mode and corner) on layout e with sign-off's
extraction passed 13 of 13, including the new rule that ``rpt_tready``
reaches only the output stage (68 registers; on T12 it reached 240 others
and failed). Worst setup +34.64 ps at SS and hold +10.00 ps at FF are both
inside the partitions, the same paths as in release 1.0. Through each
partition's pins and inside it, functional mode:

=============== =============================== ===============================
Through         T12: setup SS / FF, hold SS / FF T13 (e): setup SS / FF, hold SS / FF
=============== =============================== ===============================
u_part_nw edge  67.06 / 414.39, 116.27 / 51.84  96.17 / 445.51, 110.06 / 34.58
u_part_ne edge  110.94 / 429.65, 122.52 / 26.78 93.07 / 418.60, 108.58 / 32.33
u_part_sw edge  45.38 / 470.84, 171.15 / 72.20  86.90 / 472.31, 105.34 / 35.92
u_part_se edge  57.02 / 458.96, 106.55 / 21.82  98.71 / 476.91, 78.71 / 33.96
Inside, each    34.64 / 414 to 430, 18.83 / 10.00 34.64 / 419 to 430, 18.83 / 10.00
=============== =============================== ===============================

All figures are in ps. The paths inside a partition do not leave it, so all
four copies give the same worst figures at SS.

Ports
-----

Worst flat slack of each group of the top's ports with a ``clk`` budget,
functional mode, SS:

================ =================== =================== ===============================================
Ports            T12 setup / hold    T13 (e) setup / hold What the port reaches
================ =================== =================== ===============================================
``rpt_tready``   27.42 / 63.36 ps    49.84 / 84.70 ps    now the output stage only (68 registers)
report outputs   79.69 / 112.22 ps   87.93 / 105.62 ps   driven straight from registers
``smp_t*`` in    80.86 / 27.52 ps    46.47 / 79.37 ps    the input beat register beside the port only
``smp_tready``   130.53 / 233.65 ps  169.11 / 169.14 ps  driven by its own reset synchronizer's flop
================ =================== =================== ===============================================

``smp_tvalid`` is the load enable of the 130 registers of the input beat
and sets its valid, and ``smp_tdata`` and ``smp_tuser`` reach only those
registers (read from ``srs_sample_in.sv``, not traced in the netlist); no port other than ``rpt_tready`` reached more than the
registers beside it, so none else was changed. The ring ports run on
``ring_clk`` with a 4 ns budget (over 5.4 ns of setup slack). Each
``scan_in`` reaches only the first flop of its chain and each ``scan_out``
comes from its chain's last flop through the ``test_mode`` gate; ``scan_en``
reaches every scan flop by its nature and is timed in shift (over 5.2 ns of
setup slack). ``rst_n`` reaches only the reset synchronizers, under its
``set_max_delay``. These were read from the constraints and the RTL, not
traced in the netlist.

Whole sign-off
--------------

``signoff run signoff/srs_top.toml --record`` on layout e, after a whole
run of the partition on its GDS as streamed again:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
           control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS srs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================== ==================== ====================
Figure                             T12                  T13 (layout e)
================================== ==================== ====================
Setup, slow corner                 +22.51 ps            +46.33 ps
Hold, fast corner                  +10.94 ps            +13.23 ps
Clock latency (mean), SS           509 ps               451 ps
Register skew, port skew, SS       53.4 ps, 41.6 ps     23.9 ps, 17.4 ps
Synthesized cells, placed cells    27,579, 38,955       27,761, 34,913
Drop VDD, VSS (top)                1.10%, 1.43%         1.08%, 1.43%
Power on the workload              306.4 mW             306.1 mW
Coverage, lines and branches       99.1%, 98.5%         99.1%, 98.5%
Search, worst bench case           36,272 cycles        36,272 cycles
Report latency, bench range        111,092 to 115,220   111,088 to 115,220
================================== ==================== ====================

The skid buffer added 182 synthesized cells (67 registers). The draw of
mutants changed with the RTL; its two mutants in the report block were both
caught, and the six survivors are the changes that survived in T12. Layout
c was also signed off whole (SIGNOFF PASS, +31.04 ps and +12.82 ps) before
the targets check failed it. A first whole run of layout c overlapped a
second sign-off that wrote to the same report folder, so it was discarded
and its figures taken out of ``runs/signoff.csv``; the runs above ran alone.

Own checks
----------

``make checks`` on layout e, with both levels' sign-off extraction:

.. code-block:: text

   flat timing    13 passed, 0 failed (+34.64 ps setup at SS, +10.00 ps hold at FF)
   scan shift     82 passed, 0 failed
   targets        8 passed, 0 failed (top read registers at most 11.1 um from the pins)
   idle power     PASS  8.3% of full load in standard cells (4.739 mW against 56.856 mW)
   clock pins     PASS  1.4 ps at SS, 1.3 ps at FF
   checks passed

``make budgets`` wrote the partition budgets table again from a flat run of
its own.

The partition
-------------

The partition was not rebuilt; its netlist and DEF are run P11's (DEF
SHA-256 fbaf8d66a8354af1...). Two whole runs of it are taken here. The
first, ``signoff run signoff/srs_part.toml --release``, gave SIGNOFF PASS
(mutants 27 of 30 and 18 of 20, survivors 16, 17, 28, 100 and 108, so
mutant 26 is now caught by the case ``saturation``); while it ran the GDS
merge wrote the partition's GDS again without time stamps, so it does not
count as a run on the present GDS. The second, a whole run with
``--record`` on the GDS as streamed again, gave SIGNOFF PASS and left the
recorded figures unchanged. A third whole run, started by mistake beside the
top's first run, also passed and is not counted.

Not checked
-----------

- The H's three buffers are placed by the clock stage's script; the
  legalizer then moved the root 9.6 um off the centre line, beside the
  reference macro, and no attempt was made to keep it there. Why the north
  arm arrived 3.8 ps before the south one in layout c, and 1.5 ps after it
  in e, was not traced.
- The gcell column's threshold for closing was not found; only 87% open and
  94% closed were seen.

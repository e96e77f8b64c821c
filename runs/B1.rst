B1: release 1.2 baseline for the release 1.3 recovery
=====================================================

Run B1 reads the results of run R4 (release 1.2, ``make signoff ECO=1
SIGNOFF_FLAGS=--release`` from a clean checkout of 9da4fc8) and measures
nothing anew. It sets the baseline against which release 1.3's power and
cell goals were written, before the first 1.3 layout. The power figures are
sign-off's, from the bench's workload at the typical corner; the full-load
figure is the project's own (``make idle-power``, full window); the cells
by stage and cause come from ``scripts/cell_causes.py`` on R4's stage DEFs.

Power from sign-off
-------------------

======================  =========  ===========================
Figure (mW)             srs_part   srs_top (the ECO's top)
======================  =========  ===========================
power_mw                72.264     306.063
macro_power_mw          64.892     301.353
power_mw less macros    7.372      4.710
leakage_power_mw        1.8152     0.2722
clock_power_mw          1.849      1.750
internal_power_mw       7.924      3.561
switching_power_mw      2.525      1.172
======================  =========  ===========================

The macros give almost all of sign-off's leakage: 14 macros of 0.1289 mW
each in the partition (1.8046 of 1.8152 mW) and two at the top (0.2578 of
0.2722 mW), as their Liberty states. The cells' own leakage is 0.0106 mW in
the partition and 0.0144 mW at the top. No layout step changes the macros'
share, so a 30% cut of ``leakage_power_mw`` (to 1.2706 and 0.1905 mW) is out
of reach by the cells alone; release 1.3 holds the cells' leakage to 30%
under theirs as a sign-off goal and lists the whole figure as a miss.

Where the standard-cell power goes, from sign-off's instance report:

========================  ==========================  ==========================
Share                     srs_part (7.37 mW)          srs_top (4.71 mW)
========================  ==========================  ==========================
Flip-flops                3.84 mW (3,624 flops)       2.70 mW (6,404 flops)
Clock tree                1.85 mW                     1.75 mW
Other logic               1.33 mW                     0.04 mW
Setup repair buffers      0.32 mW (1,913)             0.05 mW (2,525)
Hold buffers              0.02 mW (792)               0.07 mW (2,612)
========================  ==========================  ==========================

The die's full-load standard-cell power on the project's workload is
56.857 mW (sequential 26.521, combinational 17.990, clock 12.346), and the
idle window 4.781 mW, 8.4% of it.

Threshold voltage mix
---------------------

Placed cells, taps and fill left out:

========  ==============  ==============
Level     RVT             LVT
========  ==============  ==============
srs_part  20,097 (73.2%)  7,362 (26.8%)
srs_top   28,792 (82.4%)  6,143 (17.6%)
========  ==============  ==============

No SLVT cell is used. Synthesis maps with RVT first and LVT second; most
LVT cells come from the repairs after the clock tree, which swap the
threshold of thousands of cells for setup.

Cells added by the layout
-------------------------

Partition, 23,970 synthesized and 27,459 placed cells:

   ================================  ==============  =============  ==============  =========  ========  =====
   cause                             5_global_place  6_scan_stitch  7_detail_place  8_cts      9_route   net
   ================================  ==============  =============  ==============  =========  ========  =====
   hold                              ..              ..             ..              +612       +180      +792
   setup buffering                   +1803           ..             ..              +332 -352  +171 -41  +1913
   setup remap/resize                ..              ..             ..              +137       +57 -12   +182
   design rules: slew/length/fanout  ..              ..             +31             -6         ..        +25
   port buffers                      ..              ..             +215            ..         ..        +215
   clock tree                        ..              ..             ..              +181       ..        +181
   scan stitch                       ..              +16            ..              ..         ..        +16
   tie copies                        ..              ..             +519            ..         ..        +519
   synthesized logic                 -73             -16            ..              -212       -53       -354
   all                               +1730           +0             +765            +692       +302      +3489
   cells after                       25700           25700          26465           27157      27459     27459
   ================================  ==============  =============  ==============  =========  ========  =====


Top (release 1.1's layout, which 1.2 kept; the ECO then added 42 and
removed 20, 7,022 in all against its own synthesis):

   ================================  ==============  =============  ==============  =========  =======  =====
   cause                             5_global_place  6_scan_stitch  7_detail_place  8_cts      9_route  net
   ================================  ==============  =============  ==============  =========  =======  =====
   hold                              ..              ..             ..              +1026      +1582    +2608
   setup buffering                   +2575           ..             ..              +322 -364  -1       +2532
   setup remap/resize                ..              ..             ..              +319       +50 -22  +347
   design rules: slew/length/fanout  ..              ..             +224            -53        +1055    +1226
   port buffers                      ..              ..             +347            ..         ..       +347
   clock tree                        ..              ..             ..              +363       ..       +363
   scan stitch                       ..              +18            ..              ..         ..       +18
   tie copies                        ..              ..             +3              ..         ..       +3
   synthesized logic                 ..              -19            ..              -245       -28      -292
   all                               +2575           -1             +574            +1368      +2636    +7152
   cells after                       30336           30335          30909           32277      34913    34913
   ================================  ==============  =============  ==============  =========  =======  =====


Other figures
-------------

=========================  ============  ============
Figure                     srs_part      srs_top
=========================  ============  ============
Setup slack, SS            +37.2 ps      +48.6 ps
Hold slack, FF             +10.0 ps      +13.2 ps
Clock skew                 18.8 ps       24.3 ps
Port skew                  8.4 ps        17.9 ps
Wire length                291,941 um    333,191 um
IR drop                    0.55%         1.43%
Die area                   17,421 um2    84,167 um2
Flat setup / hold, top     \            +34.64 / +10.00 ps
=========================  ============  ============

Hold cells traced to their ends
-------------------------------

Each ``hold*`` buffer of R4's final top (1.1's layout) and partition was
followed forward to the endpoints it serves, and each endpoint was timed for
hold at the fast corner of all three modes on the final database with its
SPEF. The scripts of this trace were scratch work and are not kept in the
repository. "Without" is the slack less the delay of the hold cells on the
worst path, which leaves out the load that a removed buffer leaves behind.

=========================================  ======  =====================
Top: class of endpoint                     cells   median slack without
=========================================  ======  =====================
Scan inputs (shift mode)                   1,669   9.5 ps
``u_sample_in`` from the ``smp_tdata``     508     -21.0 ps
ports
SRAM data and address pins                 139     6 to 16 ps
``u_report`` data                          102     32.7 ps
Other spine data                           120     18 to 55 ps
Ring clock domain from ``ring_in``         31      -11.8 ps
=========================================  ======  =====================

All 1,142 scan inputs with a hold buffer had their launch and capture flops
on different leaves of the tree, with a median skew of 15.7 ps after
pessimism removal; the chains were ordered by bands of rows alone. Of all
the top's hold cells, 749 serve ends that fail without them, 1,081 ends that
meet hold but within the 10 ps margin, and 778 ends that meet 10 ps anyway,
which the router's last round padded "for coupling and variation".

In the partition, 346 of the 792 hold cells serve the port registers of
``ref_data``, ``smp_data`` and ``cmd_*``, whose minimum input delay is 0 at
the registers' mean clock arrival (2 to 3 buffers each), 178 serve scan
inputs, and 219 SRAM pins. By slack without them, 364 serve ends that fail,
215 ends within the 10 ps margin, and 213 ends that meet 10 ps anyway.

The top's 1,055 ``load_slew`` and ``max_length`` cells at the route stage
came from the design repair inside the router's last repair. Its log counts
48 slew violations and 102 long wires, and 1,134 nets "into or over blocks
that need sharper edges", a crosstalk rule of the layout tool that no limit
of the specification asks for.

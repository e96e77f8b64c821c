K1: the top's clock skew and latency, traced on run T9
=====================================================

The top's clock skew, as sign-off reports it, rose from 12.7 ps in run T8
to 23.1 ps in run T9, when the CFAR got its own clock gate. This run traced
it on T9's routed layout. Nothing in the flow and no sign-off was run for
it: the sign-off's own export of ``final/srs_top.def`` was timed in
openroad with the same libraries, SEQ views and derates, one corner a
session, and every one of the 4,855 sink latencies matched sign-off's to
0.005 ps. The clock tree of T8 was no longer built, so its figures come from
its record.

What sets the skew
------------------

The skew figure is the spread of ``clk`` latency over the spine's own 4,461
registers (partition clock pins, macros and ``ring_clk`` left out): 466.45
to 489.54 ps at SS, 13.7 ps at FF. The two ends share only the root buffer
and the centre fan-out (89 ps at SS):

.. code-block:: text

   earliest  u_spine.u_cfar.u_lead.stage[302]/CLK   466.45 ps  behind u_cfar.u_clock_gate
   latest    u_spine.u_ref_store.point[1]/CLK       489.54 ps  on the ungated tree

The CFAR's gate hangs four levels down the main tree and drives a tree of
its own, 125 cells that run the whole spine height beside the main tree.
The gated subtree spans 17.6 ps and the ungated spine 17.3 ps, but the gated
mean lies 7.2 ps early at SS and 1.7 ps late at FF. The routed trunks of
both run mostly on M6 and M7 (67 to 80% of their length), while the tree
step priced them on M5. Timed with M7 wires, the placed tree gives back the
routed result (17.4 ps, gated mean 7.5 ps early); with M5 it gives the tree
step's own 14.9 ps. The gated path's two long trunk stages are mostly wire,
so they also scale less from SS to FF, which leaves 8.9 ps between the
corners that no single-corner balance removes.

The fix that was tried
----------------------

The trace proposed pricing the tree's wires on M7 (``set_wire_rc -clock
-layer M7``). In run T11 the tree step wrote the same layout, byte for byte,
with M5 and with M7 pricing, so this tree builder does not use the setting,
and the change was taken back. The skew therefore stands as the tree
builder makes it. No sign-off check limits it; the port skew, which is
limited, passes (run T11). Getting back to T8's figure would need the CFAR's
registers on the main trunk again, which a gated branch of its own does not
allow.

The 477 ps mean latency
-----------------------

The mean is taken over the spine's registers, and the tree pads them to
meet the partitions' registers:

============================================== ===================== =====================
Part (ps)                                      SS                    FF
============================================== ===================== =====================
clk port to the root buffer                    29.5                  15.6
root to the centre fan-out                     59.5                  35.9
trunk to the se/sw partition clock pins        196.8                 116.5
partition tree, own sign-off, min/mean/max     269.1 / 278.7 / 287.9 144.5 / 151.7 / 158.0
partition registers behind se/sw, flat mean    472.1                 266.9
spine registers, mean                          477.5                 268.6
============================================== ===================== =====================

So the 477 ps is about 197 ps of spine trunk and about 277 ps of the
partition's own tree. The trace also found the branch to ``u_part_ne/clk``
routed about 180 um for 16 um of distance (230.1 ps and a 111 ps slew at
the pin, against 196.8 ps at se and sw); the partition's registers behind
it sit 51 ps after the spine mean at SS, and every crossing still passes.
That net was left as routed.

What the 5% OCV costs
---------------------

``srs_derates.sdc`` derates cells and nets by 0.95 early and 1.05 late.
Reconvergence pessimism removal gives back only the shared part, which ends
at the centre fan-out or one cell below it, so a check pays about a tenth of
the unshared latency. Slack gained on the worst path of each class when only
the clock network's derates are set to 1.0:

============================== =========== =========== =========== ===========
Launch to capture (ps)         SS setup    SS hold     FF setup    FF hold
============================== =========== =========== =========== ===========
CFAR gated to gated            5.8         0.1         3.1         0.1
spine to CFAR gated            26.6        27.1        11.6        14.4
CFAR gated to spine            34.4        34.1        19.6        14.5
spine to spine                 19.2        0.1         18.9        2.4
spine to partition pins        20.6        21.6        11.7        12.7
partition pins to spine        21.9        0.2         12.9        11.9
input ports to spine registers 47.9        19.6        26.9        26.8
============================== =========== =========== =========== ===========

T9's worst setup path (+17.21 ps, ``rpt_tready`` to the report queue) lost
47.9 ps to the clock derate, because an input's delay counts from the mean
arrival register, which shares no path with the port. Not measured: the
per-path pessimism credit, whether the partition view's clock-to-output arcs
take the top's derate a second time, and the shift and mbist modes apart
(sign-off reports the same latencies for every mode).

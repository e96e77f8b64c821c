Setup slack correlation at 813.8 ps
===================================

The flow's timing against sign-off's on the layouts of record of the
1,228.8 MHz grade: run G4's partition (sign-off P14) and run G6's top
(sign-off T17). Each column was made by ``scripts/slack_correlation.tcl``
in the layout tool on 4 threads, as ``runs/correlation_14.rst`` gives: the
``flow`` column times the recovery stage (``9_recover.odb`` with the layout
tool's own ``9_recover.spef``), the ``final`` column the final stage with
the parasitics that sign-off's extraction gives (``final/*.spef``), with
every mode at SS, FF and TT loaded and the partition's views at the top.
``scripts/slack_correlation.py`` then compared the 50 worst functional
endpoints of sign-off at SS. The offset is the column's slack less
sign-off's; a negative offset is pessimistic. No OpenROAD column was made.

==================  ===========  ================  ===============  ===========  ============  ========
Level and column    Mean offset  Most pessimistic  Most optimistic  Within 3 ps  Column worst  Sign-off
==================  ===========  ================  ===============  ===========  ============  ========
Partition, flow     -5.39        -6.74             -3.30            0/50         +15.03        +19.24
Partition, final    -0.24        -1.03             +0.05            50/50        +19.25        +19.24
Top, flow           -0.45        -6.83             +11.22           28/50        +18.19        +11.80
Top, final          -0.36        -6.07             +6.96            43/50        +11.56        +11.80
==================  ===========  ================  ===============  ===========  ============  ========

Where they part
---------------

In the partition the flow reads every endpoint 3 to 7 ps worse than
sign-off, as at 904.2 ps, and the final parasitics agree with sign-off
within 1 ps. The partition's recovery margin of 15 ps therefore left
+19.2 ps at sign-off.

At the top the flow is optimistic on two endpoints, and those set the
level's figure:

============================================ ======= ======== =======
Endpoint                                     Flow    Sign-off Final
============================================ ======= ======== =======
``u_spine.u_bist_seq.mbist_fail`` (D)        +20.41  +11.80   +11.56
``rpt_tdata[12]``                            +20.34  +12.31   +19.27
``rpt_tdata[13]``                            +30.82  +19.60   +26.51
============================================ ======= ======== =======

- ``mbist_fail`` takes the partitions' ``bist_fail`` outputs through their
  timing views. The layout tool's own extraction reads its wires 8.6 ps
  better than sign-off's extraction does; timed with sign-off's parasitics
  (``final``) it agrees within 0.3 ps. The recovery, which times on the
  tool's own extraction with an 18 ps margin, therefore left 11.8 ps.
- The report outputs part with the parasitics too, and more again with the
  port budgets' reference register: on sign-off's parasitics the layout
  tool still reads ``rpt_tdata[12]`` 7 ps better than sign-off, and the
  flat timing check, in which the tool picks another reference register,
  reads it 46 ps worse (``runs/G4.rst``).

The top's goal of +10 ps held with 1.8 ps to spare. A margin for the
recovery on the tool's own extraction should allow for 9 ps of optimism on
paths through the partitions' views.

Setup slack correlation on release 1.4
======================================

Release 1.4 keeps the layout tool's own extraction in the recovery stage and
sets the slack that the threshold swap keeps from the offsets that run R5
measured (``recover_setup_margin``: 10 ps in the partition, 18 ps at the
top). The final parasitics are now extracted as sign-off extracts them
(``flow/common/extract.tcl``). This record compares the recovery stage's
setup slack with sign-off's on the 50 worst functional endpoints at SS of
each level, the partition from run P13 and the top from run T15, and checks
that the final parasitics time as sign-off does.

Both levels met the +10 ps goal. Sign-off's worst functional setup slack at
SS was +14.5 ps in P13 and +19.262 ps in T15 (``setup_slack_ns`` 0.019262 in
T15's ``report.json``). The log of T15 closes as follows:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 111 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS srs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its worst setup path runs from an input port:

.. code-block:: text

   setup/func/SS  0.019262 ns (at least 0), rpt_tready to u_spine.u_report.tail_held$_DFFE_PP_/D

Method
------

Each column was made by ``scripts/slack_correlation.tcl`` in the layout tool
with four threads, one run at a time, on the release build read-only. The
``flow`` column is the recovery stage's own timing: ``9_recover.odb`` with
``9_recover.spef``, the SS, FF and TT corners with all three modes loaded,
and the partition's views from ``build/srs_part/views`` at the top. It
reproduces the recovery logs' worst slack (``recover: func setup at slow
slack 10.03 ps`` in the partition, ``18.05 ps`` at the top). The ``final``
column times ``10_final.odb`` with ``final/srs_part.spef`` or
``final/srs_top.spef`` in the same way. The ``tool`` column times the same
wires in OpenROAD, which is how sign-off times. OpenROAD cannot read the
layout tool's database, so it reads sign-off's own ``layout/final.odb`` with
the final SPEF, at SS in the functional mode alone. Every run used here
took under 25 s and at most 3.3 GB. You can repeat the top's flow column
from the checkout as follows::

   BUILD_DIR=SCRATCH LAYOUT_CHECKS=tools/layout_checks.tcl \
   CORRELATION_DB=build/srs_top/9_recover.odb CORRELATION_SPEF=build/srs_top/9_recover.spef \
   CORRELATION_VIEWS=build/srs_part/views CORRELATION_CORNERS="SS FF TT" \
   CORRELATION_MODES="func mbist shift" CORRELATION_COUNT=1000 CORRELATION_OUT=SCRATCH/top_flow.tsv \
   <layout tool> -threads 4 -exit scripts/slack_correlation.tcl

   python3 scripts/slack_correlation.py --signoff build/signoff/srs_top --flow SCRATCH/top_flow.tsv \
      --experiment final=SCRATCH/top_final.tsv@flow --rst SCRATCH/top.rst

Here ``<layout tool>`` is the command that ``tools/tools.mk`` names. The
offset is the flow's slack less sign-off's, so a negative offset means the
flow is pessimistic. The summary of ``scripts/slack_correlation.py`` now
gives the most pessimistic and the most optimistic offset in place of the
one largest by magnitude, because a single column hid the top's one
optimistic endpoint behind its pessimistic ones. The Tcl script is
unchanged.

Summary
-------

Slacks and offsets in ps over the 50 worst sign-off endpoints of each
level. The last two columns give the worst slack of the 50 as the column
and sign-off read it.

==================  ===========  ================  ===============  ===========  ============  ========
Level and column    Mean offset  Most pessimistic  Most optimistic  Within 3 ps  Column worst  Sign-off
==================  ===========  ================  ===============  ===========  ============  ========
Partition, flow     -6.01        -7.82             -3.40            0/50         +10.06        +14.50
Partition, final    -0.33        -3.09             +0.04            49/50        +13.95        +14.50
Partition, tool     0.00         0.00              0.00             50/50        +14.50        +14.50
Top, flow           -5.07        -9.04             +7.43            9/50         +18.05        +19.26
Top, final          -0.53        -5.58             +0.10            49/50        +19.08        +19.26
Top, tool           0.00         -0.09             0.00             50/50        +19.18        +19.26
==================  ===========  ================  ===============  ===========  ============  ========

Against release 1.3 (run R5, same method and endpoint count), the recovery
stage reads much as before, apart from the top's one optimistic endpoint:

==================  ===========  ================  ===============  ===========
Level and run       Mean offset  Most pessimistic  Most optimistic  Within 3 ps
==================  ===========  ================  ===============  ===========
Partition, R5       -5.27        -7.70             -1.88            2/50
Partition, P13      -6.01        -7.82             -3.40            0/50
Top, R5             -4.52        -9.20             +6.01            13/50
Top, T15            -5.07        -9.04             +7.43            9/50
==================  ===========  ================  ===============  ===========

Kept slack and the goal
-----------------------

In the partition the recovery stage was pessimistic on every one of the
50 endpoints, by 3.40 to 7.82 ps, so the 10 ps that the swap keeps needs no
allowance beyond the goal itself. The offset is headroom. Sign-off's worst
endpoint (``u_accum.g_lane[0].u_power.q_square[30]``) read +11.10 ps in the
recovery stage and +14.50 ps in P13, which meets the +10 ps goal by 4.5 ps.
The flow's own worst endpoint (``u_accum.g_lane[0].u_power.i_low_low[15]``,
+10.03 ps) is not among the 50, and sign-off reads it at +19.69 ps.

At the top the 18 ps is the goal, 6 ps for the optimism that R5 found on
the BIST clock gate's enable, and 2 ps for the partition views. In T15 that
enable is no longer optimistic (+31.13 ps in the flow, +41.16 ps at
sign-off). The optimistic endpoint is now sign-off's worst,
``u_spine.u_report.tail_held``, fed by the input ``rpt_tready``. The flow
reads it 7.43 ps better than sign-off (+26.70 against +19.26). Had the swap
brought that endpoint down to the 18 ps floor, sign-off would have read
about 10.6 ps, so the 18 ps still covers the measured optimism, with 0.6 ps
to spare. T15's +19.26 ps meets the +10 ps goal by 9.3 ps. The swap did not
reach this endpoint, because the floor is met elsewhere first (the flow's
worst, ``u_spine.u_resolve.path_product[61]``, +18.05 ps, which sign-off
reads at +27.09 ps).

The optimism comes from the extraction. The input delay of ``rpt_tready``
is 480 ps after the clock arrival at a register pin, so the launch side of
the path holds a whole gated branch of the tree, and no common-path credit
is taken against the capture clock. Timed in the layout tool on the final
parasitics instead of the flow's, the reference pin's clock arrives 5.5 ps
later and the data path takes 4.6 ps longer, while the capture clock
arrives only 2.5 ps later:

==================================  =========  ==========  =====
Point on the path, in ps            Flow SPEF  Final SPEF  Step
==================================  =========  ==========  =====
Reference clock pin                 544.29     549.79      +5.50
Input delay to ``tail_held/D``      276.25     280.88      +4.62
Capture clock at ``tail_held/CLK``  1390.40    1392.91     +2.50
Slack                               26.70      19.08       -7.61
==================================  =========  ==========  =====

The layout tool's timer picks ``u_spine.u_resolve.base[0]/CLK`` as the
reference pin and sign-off picks ``u_spine.u_bist_seq.fail_bits[17]/CLK``,
but both arrive within 0.3 ps of each other on the final parasitics.

Final parasitics
----------------

The final SPEF of each level is identical to sign-off's
``parasitics/SS.spef`` apart from the date in its header. Timed as the flow
times, it reads within 3 ps of sign-off on 49 of the 50 endpoints at each
level, and never more than 0.10 ps optimistic. The two exceptions are
``u_accum.g_lane[0].u_power.q_high_low[14]`` in the partition (-3.09 ps),
which R5 traced to the layout tool's timer, and
``u_spine.u_prof_sum.sum_data[32]`` at the top (-5.58 ps). OpenROAD reads
both as sign-off does (+17.04 and +26.59 ps), and the ``tool`` column
equals sign-off on all 50 endpoints of the partition and within 0.09 ps at
the top. The final parasitics therefore match sign-off's, and what remains
in the ``final`` column is the layout tool's timer.

Partition (P13)
---------------

Slacks in ps, worst sign-off endpoint first. The difference is the flow's
slack less sign-off's.

=======================================================  ======  =======  ==========  ======  ======
endpoint                                                 flow    signoff  difference  final   tool
=======================================================  ======  =======  ==========  ======  ======
``u_accum.g_lane[0].u_power.q_square[30]$_DFF_P_/D``     +11.10  +14.50   -3.40       +14.43  +14.50
``u_accum.port_wdata[45]$_DFF_P_/D``                     +10.95  +14.52   -3.57       +14.38  +14.51
``u_fft.gen_unit[0].u_bfly.u_cmul.rr[1][13]$_DFF_P_/D``  +10.20  +14.73   -4.53       +14.71  +14.73
``u_fft.write_point[37]$_DFFE_PP_/D``                    +11.12  +14.85   -3.73       +14.75  +14.85
``u_fft.write_point[36]$_DFFE_PP_/D``                    +11.16  +15.19   -4.03       +14.89  +15.19
``u_accum.g_lane[0].u_power.i_square[30]$_DFF_P_/D``     +11.11  +15.40   -4.29       +15.40  +15.40
``u_accum.g_lane[1].u_power.q_square[24]$_DFF_P_/D``     +10.58  +15.63   -5.05       +15.57  +15.63
``u_fft.gen_unit[0].u_bfly.u_cmul.ii[0][13]$_DFF_P_/D``  +10.06  +15.79   -5.73       +15.77  +15.79
``u_fft.write_point[45]$_DFFE_PP_/D``                    +11.41  +15.80   -4.38       +15.46  +15.80
``u_fft.gen_unit[0].u_bfly.u_cmul.rr[0][17]$_DFF_P_/D``  +10.91  +15.80   -4.89       +15.80  +15.80
``u_accum.port_wdata[70]$_DFF_P_/D``                     +10.13  +15.84   -5.71       +15.38  +15.84
``u_fft.write_point[39]$_DFFE_PP_/D``                    +11.08  +16.13   -5.05       +15.70  +16.13
``u_accum.g_lane[1].u_power.i_square[30]$_DFF_P_/D``     +12.40  +16.23   -3.83       +16.15  +16.23
``u_fft.gen_unit[1].u_bfly.u_cmul.rr[0][12]$_DFF_P_/D``  +10.13  +16.33   -6.20       +15.80  +16.33
``u_fft.write_point[35]$_DFFE_PP_/D``                    +10.56  +16.48   -5.93       +16.15  +16.48
``u_fft.write_point[32]$_DFFE_PP_/D``                    +11.10  +16.53   -5.43       +16.23  +16.53
``u_fft.write_point[33]$_DFFE_PP_/D``                    +11.06  +16.76   -5.69       +16.23  +16.76
``u_fft.gen_unit[0].u_bfly.u_cmul.ir[1][12]$_DFF_P_/D``  +12.57  +16.84   -4.27       +16.83  +16.84
``u_fft.gen_unit[0].u_bfly.u_cmul.ir[0][12]$_DFF_P_/D``  +10.54  +16.85   -6.31       +16.86  +16.85
``u_accum.g_lane[1].u_power.q_square[23]$_DFF_P_/D``     +11.72  +16.91   -5.19       +16.84  +16.91
``u_fft.write_point[71]$_DFFE_PP_/D``                    +10.97  +16.95   -5.98       +16.54  +16.95
``u_fft.gen_unit[0].u_bfly.u_cmul.ii[0][17]$_DFF_P_/D``  +11.79  +16.98   -5.19       +16.96  +16.98
``u_fft.gen_unit[0].u_bfly.u_cmul.rr[2][16]$_DFF_P_/D``  +10.57  +17.00   -6.43       +16.90  +17.00
``u_fft.gen_unit[0].u_bfly.u_cmul.ir[0][17]$_DFF_P_/D``  +11.70  +17.02   -5.32       +17.06  +17.01
``u_accum.g_lane[0].u_power.q_high_low[14]$_DFF_P_/D``   +10.49  +17.04   -6.54       +13.95  +17.04
``u_fft.gen_unit[0].u_bfly.u_cmul.ii[1][12]$_DFF_P_/D``  +10.28  +17.10   -6.82       +17.04  +17.10
``u_fft.gen_unit[0].u_bfly.u_cmul.ii[2][16]$_DFF_P_/D``  +10.20  +17.20   -7.01       +16.57  +17.20
``u_fft.gen_unit[0].u_bfly.u_cmul.ir[1][13]$_DFF_P_/D``  +13.14  +17.27   -4.13       +17.25  +17.27
``u_fft.write_point[40]$_DFFE_PP_/D``                    +10.59  +17.40   -6.82       +17.06  +17.40
``u_accum.g_lane[1].u_power.power[0]$_DFF_P_/D``         +10.59  +17.43   -6.84       +16.49  +17.43
``u_fft.gen_unit[1].u_bfly.u_cmul.rr[1][13]$_DFF_P_/D``  +10.22  +17.46   -7.23       +17.42  +17.46
``u_fft.gen_unit[0].u_bfly.u_cmul.ir[2][22]$_DFF_P_/D``  +10.27  +17.51   -7.24       +17.45  +17.51
``u_accum.g_lane[0].u_power.i_high_low[16]$_DFF_P_/D``   +10.43  +17.53   -7.10       +17.47  +17.53
``u_accum.g_lane[0].u_power.i_high_low[15]$_DFF_P_/D``   +10.44  +17.54   -7.10       +17.49  +17.54
``u_fft.gen_unit[0].u_bfly.u_cmul.ir[2][12]$_DFF_P_/D``  +10.42  +17.59   -7.17       +17.55  +17.59
``u_fft.gen_unit[0].u_bfly.u_cmul.rr[1][21]$_DFF_P_/D``  +10.07  +17.68   -7.61       +17.14  +17.68
``u_fft.gen_unit[1].u_bfly.u_cmul.ri[1][17]$_DFF_P_/D``  +10.71  +17.68   -6.98       +17.66  +17.69
``u_fft.gen_unit[1].u_bfly.u_cmul.ri[0][13]$_DFF_P_/D``  +12.03  +17.70   -5.67       +17.37  +17.70
``u_fft.gen_unit[0].u_bfly.u_cmul.rr[1][22]$_DFF_P_/D``  +10.12  +17.73   -7.61       +17.19  +17.73
``u_fft.gen_unit[0].u_bfly.u_cmul.rr[2][21]$_DFF_P_/D``  +10.23  +17.74   -7.51       +17.29  +17.74
``u_fft.write_point[87]$_DFFE_PP_/D``                    +10.56  +17.75   -7.19       +15.95  +17.75
``u_fft.gen_unit[0].u_bfly.u_cmul.ri[2][21]$_DFF_P_/D``  +10.32  +17.79   -7.47       +17.64  +17.79
``u_fft.gen_unit[1].u_bfly.u_cmul.ii[2][16]$_DFF_P_/D``  +10.14  +17.82   -7.68       +17.05  +17.82
``u_fft.gen_unit[0].u_bfly.u_cmul.ri[0][17]$_DFF_P_/D``  +11.33  +17.84   -6.52       +17.88  +17.84
``u_accum.port_wdata[22]$_DFF_P_/D``                     +10.25  +18.07   -7.82       +17.95  +18.07
``u_fft.gen_unit[1].u_bfly.u_cmul.ir[2][21]$_DFF_P_/D``  +11.38  +18.15   -6.78       +17.88  +18.15
``u_accum.g_lane[0].u_power.sum[30]$_DFF_P_/D``          +11.17  +18.22   -7.05       +17.47  +18.22
``u_fft.write_point[52]$_DFFE_PP_/D``                    +10.49  +18.31   -7.82       +17.58  +18.31
``u_accum.port_wdata[76]$_DFF_P_/D``                     +13.15  +18.31   -5.17       +17.81  +18.31
``u_fft.gen_unit[0].u_bfly.u_cmul.ir[2][21]$_DFF_P_/D``  +10.93  +18.35   -7.42       +18.30  +18.35
=======================================================  ======  =======  ==========  ======  ======

Top (T15)
---------

Slacks in ps, as for the partition.

===================================================  ======  =======  ==========  ======  ======
endpoint                                             flow    signoff  difference  final   tool
===================================================  ======  =======  ==========  ======  ======
``u_spine.u_report.tail_held$_DFFE_PP_/D``           +26.70  +19.26   +7.43       +19.08  +19.18
``u_spine.u_cfar.lead_sum[31]$_DFF_P_/D``            +18.15  +20.75   -2.59       +20.66  +20.75
``u_spine.u_cfar.lead_sum[23]$_DFF_P_/D``            +19.02  +21.84   -2.82       +21.73  +21.84
``u_spine.u_cfar.scaled_part[38]$_DFF_P_/D``         +18.66  +21.85   -3.19       +21.16  +21.85
``u_spine.u_cfar.lead_sum[27]$_DFF_P_/D``            +19.86  +21.93   -2.07       +21.82  +21.93
``u_spine.u_cfar.lead_sum[26]$_DFF_P_/D``            +20.31  +22.68   -2.37       +22.57  +22.68
``u_spine.u_resolve.detect_noise[17]$_DFFE_PP_/D``   +19.08  +23.12   -4.05       +22.47  +23.13
``u_spine.u_cfar.lead_sum[22]$_DFF_P_/D``            +20.50  +23.24   -2.74       +23.13  +23.24
``u_spine.u_resolve.rerun$_DFFE_PP_/D``              +19.81  +23.28   -3.47       +22.92  +23.28
``u_spine.u_report.out_valid$_DFFE_PP_/D``           +19.54  +23.64   -4.11       +23.48  +23.56
``u_spine.u_cfar.lead_sum[25]$_DFF_P_/D``            +21.76  +23.77   -2.01       +23.65  +23.77
``u_spine.u_resolve.detect_noise[47]$_DFFE_PP_/D``   +19.41  +23.84   -4.44       +22.64  +23.84
``u_spine.u_resolve.detect_noise[24]$_DFFE_PP_/D``   +18.24  +24.05   -5.80       +23.15  +24.04
``u_spine.u_cfar.weighted[30]$_DFF_P_/D``            +18.69  +24.37   -5.67       +24.38  +24.36
``u_spine.u_cfar.lead_sum[24]$_DFF_P_/D``            +21.51  +24.48   -2.97       +24.02  +24.48
``u_spine.u_resolve.phase_b[9]$_DFFE_PP_/D``         +19.41  +24.53   -5.12       +23.89  +24.52
``u_spine.u_resolve.path_factor[25]$_DFFE_PP_/D``    +18.90  +24.57   -5.67       +24.61  +24.57
``u_spine.u_cfar.c1_cells[5]$_DFF_P_/D``             +18.78  +24.71   -5.93       +24.30  +24.71
``u_spine.u_resolve.noise_product[61]$_DFFE_PP_/D``  +18.57  +24.73   -6.16       +24.31  +24.73
``u_spine.u_cfar.c1_cells[3]$_DFF_P_/D``             +18.26  +24.79   -6.52       +24.07  +24.79
``u_spine.u_resolve.lag_scaled[39]$_DFFE_PP_/D``     +18.73  +24.95   -6.22       +24.39  +24.95
``u_spine.u_resolve.image_factor[17]$_DFFE_PP_/D``   +18.36  +25.02   -6.65       +24.98  +25.02
``u_spine.u_resolve.lag_scaled[24]$_DFFE_PP_/D``     +18.93  +25.02   -6.09       +24.72  +25.02
``u_spine.u_cfar.weighted[31]$_DFF_P_/D``            +20.21  +25.05   -4.84       +25.07  +25.05
``u_spine.u_resolve.b_present$_DFFE_PP_/D``          +20.13  +25.07   -4.94       +24.44  +25.07
``u_spine.u_resolve.lag_scaled[22]$_DFFE_PP_/D``     +18.19  +25.28   -7.09       +25.38  +25.28
``u_spine.u_resolve.image_product[61]$_DFFE_PP_/D``  +19.87  +25.29   -5.42       +24.65  +25.28
``u_spine.u_resolve.phase_c[8]$_DFFE_PP_/D``         +20.12  +25.35   -5.23       +23.94  +25.35
``u_spine.u_cfar.weighted[38]$_DFF_P_/D``            +20.71  +25.36   -4.65       +25.38  +25.36
``u_spine.u_prof_sum.pair_data[59]$_DFF_P_/D``       +23.10  +25.36   -2.26       +24.94  +25.36
``u_spine.u_resolve.lag_scaled[38]$_DFFE_PP_/D``     +18.10  +25.45   -7.35       +24.97  +25.45
``u_spine.u_resolve.square_b[19]$_DFFE_PP_/D``       +21.78  +25.45   -3.67       +25.44  +25.45
``u_spine.u_cfar.c1_cells[4]$_DFF_P_/D``             +19.43  +25.86   -6.43       +25.48  +25.86
``u_spine.u_resolve.phase_c[9]$_DFFE_PP_/D``         +20.70  +25.94   -5.24       +24.52  +25.94
``u_spine.u_bist_seq.mbist_fail$_DFFE_PP_/D``        +28.69  +26.01   +2.68       +25.97  +26.01
``u_spine.u_resolve.lag_scaled[31]$_DFFE_PP_/D``     +19.53  +26.39   -6.86       +26.07  +26.39
``u_spine.u_resolve.path_factor[33]$_DFFE_PP_/D``    +19.30  +26.40   -7.10       +26.35  +26.40
``u_spine.u_cfar.scaled_part[80]$_DFF_P_/D``         +19.12  +26.41   -7.30       +25.03  +26.41
``u_spine.u_prof_sum.sum_data[32]$_DFF_P_/D``        +18.15  +26.59   -8.44       +21.01  +26.59
``u_spine.u_resolve.c_present$_DFFE_PP_/D``          +21.16  +26.61   -5.44       +25.18  +26.61
``u_spine.u_resolve.lag_scaled[36]$_DFFE_PP_/D``     +18.83  +26.61   -7.78       +25.99  +26.61
``u_spine.u_resolve.best_lag[4]$_DFFE_PP_/D``        +18.45  +26.68   -8.23       +26.04  +26.68
``u_spine.u_resolve.lag_scaled[30]$_DFFE_PP_/D``     +19.90  +26.79   -6.88       +26.81  +26.79
``u_spine.u_resolve.detect_noise[37]$_DFFE_PP_/D``   +20.01  +26.90   -6.89       +26.01  +26.90
``u_spine.u_cfar.scaled[45]$_DFF_P_/D``              +19.47  +26.97   -7.50       +26.83  +26.98
``u_spine.u_resolve.detect_noise[35]$_DFFE_PP_/D``   +18.41  +27.04   -8.63       +26.75  +27.04
``u_spine.u_resolve.path_product[61]$_DFFE_PP_/D``   +18.05  +27.09   -9.04       +26.55  +27.09
``u_spine.u_resolve.copy_sum[40]$_DFFE_PP_/D``       +18.79  +27.13   -8.34       +26.49  +27.13
``u_spine.u_cfar.scaled_part[24]$_DFF_P_/D``         +23.20  +27.19   -3.99       +27.05  +27.19
``u_spine.u_report.rpt_tdata[32]$_DFFE_PP_/D``       +19.96  +27.32   -7.35       +27.11  +27.32
===================================================  ======  =======  ==========  ======  ======

What was not checked
--------------------

- Only setup at SS in the functional mode was compared. Hold, the FF and TT
  corners and the other modes were not.
- The ``tool`` column was timed at SS in the functional mode alone. With all
  three corners and modes loaded, OpenROAD reported no path for
  ``func_slow``, and that was not looked into. R5 found that loading the
  other corners and modes moves no slack.
- The 2 ps that the top keeps for the partition views was not measured.
  T15 read the same ``build/srs_part/views/srs_part_slow.lib`` as the
  flow, so a change there would move both together.
- The estimate of 10.6 ps for ``tail_held`` at the swap's floor assumes
  that its offset stays as measured. The swap was not rerun.
- The remaining timer offsets of the layout tool (``q_high_low[14]``,
  ``sum_data[32]``) were not traced path by path.

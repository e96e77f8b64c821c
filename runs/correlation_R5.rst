Setup slack correlation on R5
=============================

Release 1.3 (run R5) was signed off with a worst functional setup slack at
SS of +12.905 ps in the partition and +3.906 ps at the top. The recovery
stage of the same build read 10.03 ps and 3.95 ps. This record splits the
difference on the 50 worst sign-off endpoints of each level into its causes
and gives a change to the flow's extraction that removes most of it.

Note that the top's recovery did not hold 15 ps. Its log reads
``func setup at slow slack 3.95 ps, was 3.89 ps``: the swap keeps each slack
at the margin or where it starts if that is lower, and routing left 3.89 ps.
The top's +3.9 ps at sign-off is therefore real, and both timers put it on
the same endpoint (``u_spine.u_resolve.detect_noise[23]``, launched from
``u_spine.u_sched.occasion_cfar_scale[6]``). No correlation fix raises it to
+10 ps. That needs about 6 ps of real timing work on those paths.

Method
------

``scripts/slack_correlation.tcl`` loads a level's database in the layout
tool, reads the libraries corner by corner as ``flow/common/platform.tcl``
does (the partition's timing views at the top), builds the flow's scenes,
reads the committed constraints and a SPEF, and writes the worst setup
endpoints of ``func_slow`` with their slack in ps. Environment variables
change one input at a time: the corners and modes loaded
(``CORRELATION_CORNERS``, ``CORRELATION_MODES``), the sequential libraries
(``CORRELATION_SEQ_DIR``, the when-less copies of sign-off), the timer
settings of sign-off (``CORRELATION_TIMER=signoff``: SPEF read before the
constraints, gated-clock and recovery checks on), the database, and the SPEF
(``CORRELATION_SPEF``, or ``CORRELATION_EXTRACT`` with optional
``CORRELATION_CUT_OHMS`` for a new extraction). The script also runs in
OpenROAD, which is how sign-off times. ``scripts/slack_correlation.py`` joins
the tables with sign-off's ``sta.tsv`` (or ``setup.rpt``), keeps the 50
worst sign-off endpoints, and gives each experiment's mean step against the
column it changes.

Every run timed R5's databases read-only, with four threads, one run at a
time. A run took under a minute at either level. Each
table holds the 1,000 worst endpoints a path group, so that every one of
sign-off's 50 is present. You can repeat a column as follows::

   BUILD_DIR=SCRATCH LAYOUT_CHECKS=tools/layout_checks.tcl \
   CORRELATION_DB=REL13/srs_top/9_recover.odb CORRELATION_SPEF=REL13/srs_top/9_recover.spef \
   CORRELATION_VIEWS=REL13/srs_part/views CORRELATION_CORNERS="SS FF TT" \
   CORRELATION_MODES="func mbist shift" CORRELATION_COUNT=1000 CORRELATION_OUT=flow.tsv \
   <layout tool> -threads 4 -exit scripts/slack_correlation.tcl

   python3 scripts/slack_correlation.py --signoff REL13/signoff/srs_top --flow flow.tsv \
      --experiment corners=one.tsv@flow --experiment spef=sospef.tsv@corners ... --rst table.rst

Here REL13 is the release build folder, and ``<layout tool>`` is the command
that ``tools/tools.mk`` names.

============  ================================================================  ========
Column        Inputs that differ from its base                                  Base
============  ================================================================  ========
flow          ``9_recover.odb`` and ``9_recover.spef``, SS, FF and TT with       none
              all three modes, as the recovery stage times
corners       SS and ``func`` alone                                             flow
libs          sign-off's when-less SEQ copies                                   corners
timer         sign-off's timer settings                                         corners
final         ``10_final.odb``                                                  corners
cuts          the flow's extraction rerun with sign-off's cut resistances       corners
rcx           OpenROAD's extraction of ``9_recover.def`` without cut            corners
              resistance
spef          sign-off's ``parasitics/SS.spef``                                 corners
replica       all of sign-off's inputs and settings in the layout tool          corners
tool          the replica's inputs timed in OpenROAD                            replica
proposed      the proposed extraction (below), timed as the flow times          flow
============  ================================================================  ========

The ``tool`` column equals sign-off on all 50 endpoints of both levels, to
0.00 ps, so the script reads sign-off's timing correctly.

Partition
---------

Slacks in ps. The difference is the flow's slack less sign-off's.

=======================================================  ======  =======  ==========  =======  ======  ======  ======  ======  ======  ======  =======  ======  ========
endpoint                                                 flow    signoff  difference  corners  libs    timer   final   cuts    rcx     spef    replica  tool    proposed
=======================================================  ======  =======  ==========  =======  ======  ======  ======  ======  ======  ======  =======  ======  ========
``u_fft.write_point[98]$_DFFE_PP_/D``                    +11.03  +12.90   -1.88       +11.03   +11.03  +11.03  +11.03  +11.03  +16.37  +12.04  +12.04   +12.90  +12.04
``u_fft.gen_unit[0].u_bfly.u_cmul.ir[0][17]$_DFF_P_/D``  +10.34  +13.29   -2.95       +10.34   +10.34  +10.34  +10.34  +10.34  +13.82  +13.29  +13.29   +13.29  +13.29
``u_fft.write_point[34]$_DFFE_PP_/D``                    +10.49  +14.27   -3.78       +10.49   +10.49  +10.49  +10.49  +10.49  +17.37  +13.92  +13.92   +14.27  +13.92
``u_accum.port_wdata[13]$_DFF_P_/D``                     +10.48  +14.54   -4.05       +10.48   +10.48  +10.48  +10.48  +10.48  +16.92  +14.35  +14.35   +14.54  +14.35
``u_fft.write_point[33]$_DFFE_PP_/D``                    +10.81  +14.80   -3.98       +10.81   +10.81  +10.81  +10.81  +10.81  +20.78  +14.66  +14.66   +14.80  +14.66
``u_fft.write_point[38]$_DFFE_PP_/D``                    +11.01  +14.85   -3.84       +11.01   +11.01  +11.01  +11.01  +11.01  +17.88  +14.65  +14.65   +14.85  +14.65
``u_fft.write_point[45]$_DFFE_PP_/D``                    +10.29  +15.04   -4.75       +10.29   +10.29  +10.29  +10.29  +10.29  +18.71  +15.19  +15.19   +15.04  +15.19
``u_accum.g_lane[1].u_power.sum[30]$_DFF_P_/D``          +10.10  +15.07   -4.97       +10.10   +10.10  +10.10  +10.10  +10.10  +14.98  +14.42  +14.42   +15.07  +14.42
``u_accum.g_lane[1].u_power.sum[23]$_DFF_P_/D``          +11.22  +15.23   -4.01       +11.22   +11.22  +11.22  +11.22  +11.22  +15.40  +14.35  +14.35   +15.22  +14.35
``u_accum.port_wdata[12]$_DFF_P_/D``                     +11.55  +15.68   -4.13       +11.55   +11.55  +11.55  +11.55  +11.55  +17.84  +15.52  +15.52   +15.68  +15.52
``u_fft.write_point[108]$_DFFE_PP_/D``                   +10.55  +15.92   -5.37       +10.55   +10.55  +10.55  +10.55  +10.55  +20.20  +16.07  +16.07   +15.92  +16.07
``u_accum.g_lane[0].u_power.q_square[24]$_DFF_P_/D``     +10.11  +16.00   -5.89       +10.11   +10.11  +10.11  +10.11  +10.11  +16.52  +15.89  +15.89   +16.00  +15.89
``u_accum.port_wdata[44]$_DFF_P_/D``                     +11.70  +16.21   -4.51       +11.70   +11.70  +11.70  +11.70  +11.70  +17.79  +15.80  +15.80   +16.21  +15.80
``u_fft.gen_unit[0].u_bfly.u_cmul.ir[0][12]$_DFF_P_/D``  +12.20  +16.22   -4.01       +12.20   +12.20  +12.20  +12.20  +12.20  +16.26  +16.27  +16.27   +16.22  +16.27
``u_accum.g_lane[0].u_power.q_square[30]$_DFF_P_/D``     +11.43  +16.22   -4.79       +11.43   +11.43  +11.43  +11.43  +11.43  +16.81  +16.12  +16.12   +16.22  +16.12
``u_fft.write_point[39]$_DFFE_PP_/D``                    +12.23  +16.25   -4.02       +12.23   +12.23  +12.23  +12.23  +12.23  +19.30  +15.16  +15.16   +16.25  +15.16
``u_fft.gen_unit[0].u_bfly.u_cmul.ri[0][13]$_DFF_P_/D``  +10.41  +16.30   -5.89       +10.41   +10.41  +10.41  +10.41  +10.41  +21.05  +15.75  +15.75   +16.30  +15.75
``u_fft.gen_unit[1].u_bfly.u_cmul.ii[1][12]$_DFF_P_/D``  +11.16  +16.32   -5.17       +11.16   +11.16  +11.16  +11.16  +11.16  +23.29  +16.27  +16.27   +16.32  +16.27
``u_fft.gen_unit[0].u_bfly.u_cmul.ri[1][22]$_DFF_P_/D``  +10.81  +16.33   -5.52       +10.81   +10.81  +10.81  +10.81  +10.81  +19.16  +15.76  +15.76   +16.33  +15.76
``u_fft.gen_unit[0].u_bfly.u_cmul.ri[1][21]$_DFF_P_/D``  +10.82  +16.34   -5.52       +10.82   +10.82  +10.82  +10.82  +10.82  +19.17  +15.77  +15.77   +16.34  +15.77
``u_fft.write_point[40]$_DFFE_PP_/D``                    +12.12  +16.34   -4.22       +12.12   +12.12  +12.12  +12.12  +12.12  +19.19  +15.43  +15.43   +16.34  +15.43
``u_accum.g_lane[1].u_power.q_square[30]$_DFF_P_/D``     +11.52  +16.48   -4.96       +11.52   +11.52  +11.52  +11.52  +11.52  +17.31  +16.42  +16.42   +16.48  +16.42
``u_accum.g_lane[0].u_power.q_high_low[13]$_DFF_P_/D``   +10.16  +16.68   -6.52       +10.16   +10.16  +10.16  +10.16  +10.16  +21.52  +16.12  +16.12   +16.68  +16.12
``u_accum.port_wdata[0]$_DFF_P_/D``                      +10.12  +16.73   -6.61       +10.12   +10.12  +10.12  +10.12  +10.12  +20.85  +16.29  +16.29   +16.73  +16.29
``u_fft.gen_unit[1].u_bfly.u_cmul.ii[2][22]$_DFF_P_/D``  +11.09  +16.81   -5.72       +11.09   +11.09  +11.09  +11.09  +11.09  +19.76  +16.69  +16.69   +16.81  +16.69
``u_accum.g_lane[1].u_power.i_square[30]$_DFF_P_/D``     +12.60  +16.83   -4.23       +12.60   +12.60  +12.60  +12.60  +12.60  +17.05  +16.78  +16.78   +16.83  +16.78
``u_fft.write_point[44]$_DFFE_PP_/D``                    +11.86  +16.84   -4.98       +11.86   +11.86  +11.86  +11.86  +11.86  +23.20  +16.55  +16.55   +16.84  +16.55
``u_fft.write_point[68]$_DFFE_PP_/D``                    +13.06  +16.98   -3.92       +13.06   +13.06  +13.06  +13.06  +13.06  +24.09  +16.64  +16.64   +16.98  +16.64
``u_fft.gen_unit[0].u_bfly.u_cmul.p_re[18]$_DFF_P_/D``   +10.11  +17.03   -6.93       +10.11   +10.11  +10.11  +10.11  +10.11  +19.78  +16.93  +16.93   +17.03  +16.93
``u_accum.port_wdata[3]$_DFF_P_/D``                      +10.33  +17.06   -6.72       +10.33   +10.33  +10.33  +10.33  +10.33  +21.25  +16.62  +16.62   +17.06  +16.62
``u_fft.gen_unit[0].u_bfly.u_cmul.rr[1][13]$_DFF_P_/D``  +12.23  +17.08   -4.85       +12.23   +12.23  +12.23  +12.23  +12.23  +19.13  +17.06  +17.06   +17.08  +17.06
``u_accum.g_lane[1].u_power.q_square[24]$_DFF_P_/D``     +11.75  +17.10   -5.35       +11.75   +11.75  +11.75  +11.75  +11.75  +18.40  +17.09  +17.09   +17.10  +17.09
``u_accum.port_wdata[100]$_DFF_P_/D``                    +10.73  +17.21   -6.49       +10.73   +10.73  +10.73  +10.73  +10.73  +25.26  +16.61  +16.61   +17.21  +16.61
``u_fft.write_point[36]$_DFFE_PP_/D``                    +12.63  +17.22   -4.59       +12.63   +12.63  +12.63  +12.63  +12.63  +20.15  +17.13  +17.13   +17.22  +17.13
``u_fft.gen_unit[1].u_bfly.u_cmul.rr[1][13]$_DFF_P_/D``  +10.12  +17.36   -7.23       +10.12   +10.12  +10.12  +10.12  +10.12  +21.03  +17.34  +17.34   +17.36  +17.34
``u_fft.gen_unit[1].u_bfly.u_cmul.rr[0][21]$_DFF_P_/D``  +11.75  +17.38   -5.63       +11.75   +11.75  +11.75  +11.75  +11.75  +22.58  +17.28  +17.28   +17.38  +17.28
``u_fft.gen_unit[1].u_bfly.u_cmul.rr[0][22]$_DFF_P_/D``  +11.76  +17.39   -5.62       +11.76   +11.76  +11.76  +11.76  +11.76  +22.57  +17.28  +17.28   +17.39  +17.28
``u_fft.gen_unit[1].u_bfly.u_cmul.ii[2][16]$_DFF_P_/D``  +10.51  +17.39   -6.89       +10.51   +10.51  +10.51  +10.51  +10.51  +19.42  +16.36  +16.36   +17.39  +16.36
``u_accum.g_lane[0].u_power.q_high_low[15]$_DFF_P_/D``   +10.89  +17.40   -6.50       +10.89   +10.89  +10.89  +10.89  +10.89  +22.33  +16.86  +16.86   +17.40  +16.86
``u_fft.gen_unit[0].u_bfly.u_cmul.rr[2][16]$_DFF_P_/D``  +11.45  +17.58   -6.13       +11.45   +11.45  +11.45  +11.45  +11.45  +21.97  +17.55  +17.55   +17.58  +17.55
``u_fft.gen_unit[0].u_bfly.u_cmul.ir[2][12]$_DFF_P_/D``  +10.03  +17.60   -7.57       +10.03   +10.03  +10.03  +10.03  +10.03  +19.80  +17.52  +17.52   +17.60  +17.52
``u_accum.g_lane[0].u_power.sum[30]$_DFF_P_/D``          +12.25  +17.60   -5.36       +12.25   +12.25  +12.25  +12.25  +12.25  +19.72  +16.86  +16.86   +17.60  +16.86
``u_accum.g_lane[0].u_power.i_square[30]$_DFF_P_/D``     +12.18  +17.67   -5.49       +12.18   +12.18  +12.18  +12.18  +12.18  +20.18  +17.71  +17.71   +17.67  +17.71
``u_accum.port_wdata[14]$_DFF_P_/D``                     +10.91  +17.69   -6.78       +10.91   +10.91  +10.91  +10.91  +10.91  +21.82  +17.26  +17.26   +17.69  +17.26
``u_fft.gen_unit[1].u_bfly.u_cmul.ir[0][12]$_DFF_P_/D``  +11.52  +17.75   -6.23       +11.52   +11.52  +11.52  +11.52  +11.52  +23.43  +17.25  +17.25   +17.75  +17.25
``u_accum.g_lane[0].u_power.q_high_low[14]$_DFF_P_/D``   +11.70  +17.81   -6.12       +11.70   +11.70  +11.70  +11.70  +11.70  +22.67  +17.28  +17.28   +17.81  +17.28
``u_fft.gen_unit[0].u_bfly.u_cmul.ri[1][17]$_DFF_P_/D``  +12.88  +17.85   -4.97       +12.88   +12.88  +12.88  +12.88  +12.88  +21.46  +17.83  +17.83   +17.85  +17.83
``u_fft.gen_unit[1].u_bfly.u_cmul.rr[0][12]$_DFF_P_/D``  +13.41  +17.86   -4.45       +13.41   +13.41  +13.41  +13.41  +13.41  +22.62  +17.78  +17.78   +17.86  +17.78
``u_fft.write_point[76]$_DFFE_PP_/D``                    +12.23  +17.96   -5.73       +12.23   +12.23  +12.23  +12.23  +12.23  +20.45  +17.70  +17.70   +17.96  +17.70
``u_fft.gen_unit[1].u_bfly.side_im_q[0][13]$_DFF_P_/D``  +10.36  +18.07   -7.70       +10.36   +10.36  +10.36  +10.36  +10.36  +22.53  +18.11  +18.11   +18.07  +18.11
=======================================================  ======  =======  ==========  =======  ======  ======  ======  ======  ======  ======  =======  ======  ========

Top
---

===================================================  ======  =======  ==========  =======  ======  ======  ======  ======  ======  ======  =======  ======  ========
endpoint                                             flow    signoff  difference  corners  libs    timer   final   cuts    rcx     spef    replica  tool    proposed
===================================================  ======  =======  ==========  =======  ======  ======  ======  ======  ======  ======  =======  ======  ========
``u_spine.u_resolve.detect_noise[23]$_DFFE_PP_/D``   +3.95   +3.91    +0.04       +3.95    +3.95   +3.95   +3.95   +3.95   +12.74  +3.87   +3.87    +3.91   +3.87
``u_spine.u_resolve.detect_noise[17]$_DFFE_PP_/D``   +4.52   +6.46    -1.94       +4.52    +4.52   +4.52   +4.52   +4.52   +13.05  +6.39   +6.39    +6.46   +6.39
``u_spine.u_cfar.scaled_part[38]$_DFF_P_/D``         +4.01   +6.80    -2.79       +4.01    +4.01   +4.01   +4.01   +4.01   +9.66   +6.19   +6.19    +6.80   +6.19
``u_spine.u_bist_seq.u_fail_gate.u_icg/ENA``         +13.40  +7.39    +6.01       +13.40   +13.40  +13.40  +13.40  +13.40  +7.53   +6.91   +6.91    +7.39   +6.91
``u_spine.u_resolve.detect_noise[45]$_DFFE_PP_/D``   +4.79   +7.87    -3.07       +4.79    +4.79   +4.79   +4.79   +4.79   +15.77  +6.88   +6.88    +7.87   +6.88
``u_spine.u_resolve.detect_noise[33]$_DFFE_PP_/D``   +4.99   +7.89    -2.90       +4.99    +4.99   +4.99   +4.99   +4.99   +14.17  +7.08   +7.08    +7.89   +7.08
``u_spine.u_prof_sum.sum_data[23]$_DFF_P_/D``        +11.15  +7.96    +3.19       +11.15   +11.15  +11.15  +11.15  +11.15  +15.41  +7.60   +7.60    +7.96   +7.60
``u_spine.u_bist_seq.mbist_fail$_DFFE_PP_/D``        +7.65   +8.44    -0.79       +7.65    +7.65   +7.65   +7.65   +7.65   +7.43   +8.47   +8.47    +8.44   +8.47
``u_spine.u_resolve.detect_noise[27]$_DFFE_PP_/D``   +4.36   +8.62    -4.27       +4.36    +4.36   +4.36   +4.36   +4.36   +17.32  +8.56   +8.56    +8.62   +8.56
``u_spine.u_resolve.rerun$_DFFE_PP_/D``              +5.14   +9.05    -3.91       +5.14    +5.14   +5.14   +5.14   +5.14   +13.75  +9.05   +9.05    +9.05   +9.05
``u_spine.u_cfar.lead_sum[23]$_DFF_P_/D``            +4.13   +9.48    -5.36       +4.13    +4.13   +4.13   +4.13   +4.13   +15.93  +9.19   +9.19    +9.48   +9.19
``u_spine.u_cfar.lead_sum[27]$_DFF_P_/D``            +4.55   +9.61    -5.07       +4.55    +4.55   +4.55   +4.55   +4.55   +10.00  +8.68   +8.68    +9.61   +8.68
``u_spine.u_prof_sum.sum_data[32]$_DFF_P_/D``        +14.87  +10.19   +4.69       +14.87   +14.87  +14.87  +14.87  +14.87  +17.96  +9.44   +9.44    +10.19  +9.44
``u_spine.u_cfar.weighted[38]$_DFF_P_/D``            +5.21   +10.22   -5.01       +5.21    +5.21   +5.21   +5.21   +5.21   +12.15  +10.20  +10.20   +10.22  +10.20
``u_spine.u_cfar.scaled_part[121]$_DFF_P_/D``        +8.29   +10.75   -2.46       +8.29    +8.29   +8.29   +8.29   +8.29   +11.47  +6.72   +6.72    +10.75  +6.72
``u_spine.u_resolve.detect_noise[43]$_DFFE_PP_/D``   +4.75   +11.04   -6.29       +4.75    +4.75   +4.75   +4.75   +4.75   +16.62  +5.25   +5.25    +11.04  +5.25
``u_spine.u_resolve.detect_noise[15]$_DFFE_PP_/D``   +4.07   +11.48   -7.41       +4.07    +4.07   +4.07   +4.07   +4.07   +16.67  +10.74  +10.74   +11.48  +10.74
``u_spine.u_resolve.detect_noise[21]$_DFFE_PP_/D``   +11.81  +11.69   +0.12       +11.81   +11.81  +11.81  +11.81  +11.81  +17.95  +11.35  +11.35   +11.69  +11.35
``u_spine.u_resolve.here_sum[40]$_DFFE_PP_/D``       +4.88   +11.71   -6.83       +4.88    +4.88   +4.88   +4.88   +4.88   +16.25  +11.39  +11.39   +11.71  +11.39
``u_spine.u_resolve.detect_noise[47]$_DFFE_PP_/D``   +4.20   +11.79   -7.59       +4.20    +4.20   +4.20   +4.20   +4.20   +13.81  +10.75  +10.75   +11.79  +10.75
``u_spine.u_cfar.scaled_part[154]$_DFF_P_/D``        +8.13   +12.14   -4.02       +8.13    +8.13   +8.13   +8.13   +8.13   +11.54  +7.62   +7.62    +12.14  +7.62
``u_spine.u_cfar.lead_sum[37]$_DFF_P_/D``            +7.38   +12.23   -4.86       +7.38    +7.38   +7.38   +7.38   +7.38   +13.81  +12.34  +12.34   +12.23  +12.34
``u_spine.u_cfar.scaled_part[159]$_DFF_P_/D``        +11.75  +12.28   -0.53       +11.75   +11.75  +11.75  +11.75  +11.75  +16.07  +11.68  +11.68   +12.28  +11.68
``u_spine.u_cfar.scaled_part[160]$_DFF_P_/D``        +11.88  +12.35   -0.47       +11.88   +11.88  +11.88  +11.88  +11.88  +16.15  +11.75  +11.75   +12.35  +11.75
``u_spine.u_cfar.lead_sum[11]$_DFF_P_/D``            +5.29   +12.44   -7.15       +5.29    +5.29   +5.29   +5.29   +5.29   +13.09  +12.13  +12.13   +12.44  +12.13
``u_spine.u_resolve.pick[1]$_DFFE_PP_/D``            +4.46   +12.45   -7.98       +4.46    +4.46   +4.46   +4.46   +4.46   +14.90  +12.35  +12.35   +12.45  +12.35
``u_spine.u_resolve.detect_noise[37]$_DFFE_PP_/D``   +7.77   +12.64   -4.87       +7.77    +7.77   +7.77   +7.77   +7.77   +20.65  +11.96  +11.96   +12.64  +11.96
``u_spine.u_cfar.lead_sum[34]$_DFF_P_/D``            +8.66   +12.71   -4.04       +8.66    +8.66   +8.66   +8.66   +8.66   +21.08  +12.82  +12.82   +12.71  +12.82
``u_spine.u_resolve.late_copy_sum[40]$_DFFE_PP_/D``  +5.44   +12.80   -7.36       +5.44    +5.44   +5.44   +5.44   +5.44   +16.24  +12.18  +12.18   +12.80  +12.18
``u_spine.u_resolve.copy_wins$_DFFE_PP_/D``          +4.08   +12.88   -8.80       +4.08    +4.08   +4.08   +4.08   +4.08   +16.28  +12.46  +12.46   +12.88  +12.46
``u_spine.u_resolve.detect_noise[26]$_DFFE_PP_/D``   +8.81   +12.91   -4.10       +8.81    +8.81   +8.81   +8.81   +8.81   +21.63  +12.83  +12.83   +12.91  +12.83
``u_spine.u_cfar.scaled_part[122]$_DFF_P_/D``        +10.42  +12.98   -2.55       +10.42   +10.42  +10.42  +10.42  +10.42  +13.76  +8.97   +8.97    +12.98  +8.97
``u_spine.u_resolve.path_factor[17]$_DFFE_PP_/D``    +4.94   +13.00   -8.06       +4.94    +4.94   +4.94   +4.94   +4.94   +14.65  +10.96  +10.96   +13.00  +10.96
``u_spine.u_resolve.pick[0]$_DFFE_PP_/D``            +5.26   +13.09   -7.84       +5.26    +5.26   +5.26   +5.26   +5.26   +15.67  +13.00  +13.00   +13.09  +13.00
``u_spine.u_resolve.phase_b[9]$_DFFE_PP_/D``         +6.44   +13.11   -6.66       +6.44    +6.44   +6.44   +6.44   +6.44   +18.90  +13.07  +13.07   +13.11  +13.07
``u_spine.u_resolve.lag_excess[33]$_DFFE_PP_/D``     +4.07   +13.27   -9.20       +4.07    +4.07   +4.07   +4.07   +4.07   +17.30  +12.55  +12.55   +13.27  +12.55
``u_spine.u_cfar.scaled_part[163]$_DFF_P_/D``        +12.72  +13.27   -0.55       +12.72   +12.72  +12.72  +12.72  +12.72  +16.80  +12.47  +12.47   +13.27  +12.47
``u_spine.u_resolve.detect_noise[31]$_DFFE_PP_/D``   +5.10   +13.46   -8.37       +5.10    +5.10   +5.10   +5.10   +5.10   +19.00  +13.17  +13.17   +13.46  +13.17
``u_spine.u_resolve.lag_scaled[33]$_DFFE_PP_/D``     +4.68   +13.53   -8.85       +4.68    +4.68   +4.68   +4.68   +4.68   +16.76  +13.42  +13.42   +13.53  +13.42
``u_spine.u_resolve.lag_scaled[30]$_DFFE_PP_/D``     +4.65   +13.59   -8.94       +4.65    +4.65   +4.65   +4.65   +4.65   +16.24  +13.53  +13.53   +13.59  +13.53
``u_spine.u_cfar.scaled_part[161]$_DFF_P_/D``        +12.42  +13.59   -1.16       +12.42   +12.42  +12.42  +12.42  +12.42  +17.45  +12.98  +12.98   +13.59  +12.98
``u_spine.u_cfar.c1_cells[5]$_DFF_P_/D``             +4.93   +13.69   -8.75       +4.93    +4.93   +4.93   +4.93   +4.93   +15.10  +13.45  +13.45   +13.69  +13.45
``u_spine.u_cfar.lead_sum[35]$_DFF_P_/D``            +9.26   +13.76   -4.50       +9.26    +9.26   +9.26   +9.26   +9.26   +21.98  +13.67  +13.67   +13.76  +13.67
``u_spine.u_resolve.here_sum[39]$_DFFE_PP_/D``       +6.84   +13.77   -6.93       +6.84    +6.84   +6.84   +6.84   +6.84   +17.90  +13.45  +13.45   +13.77  +13.45
``u_spine.u_resolve.detect_noise[39]$_DFFE_PP_/D``   +4.80   +13.77   -8.97       +4.80    +4.80   +4.80   +4.80   +4.80   +21.02  +13.09  +13.09   +13.77  +13.09
``u_spine.u_resolve.detect_noise[32]$_DFFE_PP_/D``   +12.51  +13.79   -1.28       +12.51   +12.51  +12.51  +12.51  +12.51  +20.87  +13.74  +13.74   +13.79  +13.74
``u_spine.u_cfar.lag_sum[27]$_DFF_P_/D``             +5.23   +13.80   -8.57       +5.23    +5.23   +5.23   +5.23   +5.23   +17.36  +12.68  +12.68   +13.80  +12.68
``u_spine.u_cfar.weighted_part[100]$_DFF_P_/D``      +6.14   +14.05   -7.91       +6.14    +6.14   +6.14   +6.14   +6.14   +17.57  +13.36  +13.36   +14.05  +13.36
``u_spine.u_cfar.scaled_part[37]$_DFF_P_/D``         +10.58  +14.05   -3.47       +10.58   +10.58  +10.58  +10.58  +10.58  +16.73  +13.37  +13.37   +14.05  +13.37
``u_spine.u_resolve.late_copy_sum[39]$_DFFE_PP_/D``  +6.45   +14.12   -7.67       +6.45    +6.45   +6.45   +6.45   +6.45   +18.20  +13.81  +13.81   +14.12  +13.81
===================================================  ======  =======  ==========  =======  ======  ======  ======  ======  ======  ======  =======  ======  ========

Factors
-------

Each step is the mean change of slack over the 50 endpoints when that one
input moves from the flow's to sign-off's, in ps. A positive step means the
flow was pessimistic by that much. The last two columns give the step at
the level's worst sign-off endpoint.

===============================================  =========  ========  ==========  =========
Factor                                           Partition  Top       Part worst  Top worst
===============================================  =========  ========  ==========  =========
Corners and modes loaded together, against one   0.00       0.00      0.00        0.00
When-less SEQ libraries of sign-off              0.00       0.00      0.00        0.00
Timer settings of sign-off                       0.00       0.00      0.00        0.00
Recovery database against the final one          0.00       0.00      0.00        0.00
Cut resistance set before the flow's extraction  0.00       0.00      0.00        0.00
Partition views at the top                       n/a        0 (same)  n/a         0 (same)
Clock latency at the partition pins              n/a        0 (none)  n/a         0 (none)
SPEF, the flow's against sign-off's              +4.97      +3.75     +1.01       -0.08
Part of it: OpenROAD's extractor, no cuts        +8.56      +8.77     +5.34       +8.79
Part of it: cut resistance in that extractor     -3.59      -5.02     -4.33       -8.87
Timer, layout tool against OpenROAD              +0.30      +0.77     +0.86       +0.04
Total, flow against sign-off                     +5.27      +4.52     +1.87       -0.04
===============================================  =========  ========  ==========  =========

The SPEF is the whole of the difference but for the timer's share. The
cut resistance is not what the flow's extraction lacks. The layout tool's
databases already hold the kit's values (V1 to V3 17.2 ohm, V4 and V5 11.8,
V6 and V7 8.2, V8 6.3), and setting them again gives a SPEF identical to
``9_recover.spef`` apart from the swapped masters. Sign-off must set them
because its database is read from LEF and DEF, which carry none. The
difference lies in the extractors, which read the same rules file. Net by
net, the layout tool's extraction gives the partition 12.5% more
capacitance at the median (4% to 40% between the 5th and 95th percentile)
and 2% less resistance than OpenROAD's. In total that is 60.85 pF against
56.87 pF in the partition, and 59.74 pF against 55.88 pF at the top.

The two parts of the SPEF step cancel at the top's worst endpoint, where
the flow was right within 0.04 ps. Elsewhere the flow is pessimistic by up
to 9.2 ps, and two top endpoints read optimistic: the BIST clock gate's
enable (``u_spine.u_bist_seq.u_fail_gate.u_icg/ENA``, +13.40 against +7.39)
and ``u_spine.u_prof_sum.sum_data[23]`` (+11.15 against +7.96). These are 6
and 3 ps optimistic, so the flow's margin does not cover every endpoint.

The timer's share comes from single paths. With the same inputs, the
layout tool's timer was never more than 0.4 ps optimistic against
OpenROAD's over its 1,000 worst endpoints. It was pessimistic by more than
3 ps on 193 of them in the partition and 270 at the top, by up to 14 ps and
58 ps.

Proposed fix
------------

Extract the routed wires in OpenROAD, as sign-off does, and let the recovery
stage time on that SPEF. A new script, ``flow/common/extract.tcl``, would be
run by OpenROAD after routing, with ``BUILD_DIR`` set and after the level's
``settings.tcl``:

.. code-block:: tcl

   # Routed parasitics as sign-off extracts them

   set platform_dir $::env(FLOW_HOME)/platforms/asap7
   read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
   foreach vt {R L} {
     read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
   }
   foreach macro {fakeram_256x128 fakeregfile_128x64} {
     read_lef $platform_dir/lef/$macro.lef
   }
   if {[info exists part_views]} {
     read_lef $part_views/srs_part.lef
   }
   read_def $build_dir/9_route.def

   # Give each cut layer the kit's resistance in ohms, which a database read
   # from LEF and DEF lacks. Without it the top's worst endpoint reads 8.9 ps
   # better than sign-off.
   foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
     [[ord::get_db_tech] findLayer $layer] setResistance $ohms
   }

   define_process_corner -ext_model_index 0 X
   extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
   write_spef $build_dir/9_route.spef

The values are those of ``setRC.tcl`` in the kit, converted from kilohms.
The kit gives none for V9, which no signal uses, so V8's value is repeated
there as sign-off does. In ``flow/part/recover.tcl`` and
``flow/top/recover.tcl``, the three lines that extract, write and read
``9_recover.spef`` would become these:

.. code-block:: tcl

   # Time on sign-off's extraction of the routed wires, which a swap of the
   # same footprint leaves as they are
   read_spef $build_dir/9_route.spef
   file copy -force $build_dir/9_route.spef $build_dir/9_recover.spef

Setting the cut resistance in ``flow/common/platform.tcl`` alone, ahead of
the layout tool's own extraction, changes nothing (the ``cuts`` column).

The proposal was tried on R5's ``9_recover.def``, which has the same wires
as ``9_route.def``. OpenROAD's extraction of it equals sign-off's
``SS.spef`` in every net's total resistance and capacitance. Timed as the
recovery stage times (three corners, three modes, the layout tool's timer),
the 50 endpoints then read as follows, in ps:

=======================================  ==============  ==============  ==============  ==============
Level                                    Mean offset     Largest offset  Within 3 ps     Worst of level
=======================================  ==============  ==============  ==============  ==============
Partition, flow as in R5                 -5.27           -7.70           2/50            +10.03
Partition, proposed extraction           -0.30           -1.09           50/50           +11.98
Top, flow as in R5                       -4.52           -9.20           13/50           +3.95
Top, proposed extraction                 -0.77           -5.78           46/50           +3.87
=======================================  ==============  ==============  ==============  ==============

Sign-off's worst is +12.905 ps in the partition and +3.906 ps at the top.
With the proposed extraction the flow predicts the partition within 1.1 ps
on every endpoint. At the top, four endpoints stay 4.0 to 5.8 ps
pessimistic (``u_spine.u_resolve.detect_noise[43]`` and
``u_spine.u_cfar.scaled_part[121]``, ``[122]`` and ``[154]``), all of it
from the timer. No endpoint of either level is predicted optimistic by more
than 0.15 ps. Off the 50, the partition's
``u_accum.g_lane[0].u_power.q_high_high[14]`` reads +11.98 ps against
sign-off's +19.66 ps, for the same reason.

With this extraction no endpoint read more than 0.15 ps better than at
sign-off, so a recovery margin of 10.5 ps would leave +10 ps at sign-off.
That holds only where routing leaves the level that much slack, which R5's
top did not.

What was not checked
--------------------

- The proposed lines were not run inside a flow build. Their extraction
  was run on R5's ``9_recover.def`` by a scratch script of the same
  commands, and its SPEF was timed as above.
- Partition views and clock latency at the partition pins were not timed
  as separate experiments. Sign-off and the flow read the same view file
  (SHA-256 ``4dd83057b9e5...`` for ``srs_part_slow.lib``). Neither
  functional SDC sets a clock latency on a pin, and sign-off recorded none.
  Both views come from the layout tool's extraction of the partition, so a
  change there would move the flow and sign-off together.
- Only setup at SS in the functional mode was compared. Hold, the FF and TT
  corners and the other modes were not.
- The recovery swap itself was not rerun on the new extraction. Its choices
  of cells, and so the final slacks, would change.

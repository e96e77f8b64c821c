Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan, and a second set of cases was raised against it
later. Each row gives the failing case, its severity, the fix in the design
or the reason for none, and the bench run (``+test=NAME`` of the top-level
testbench), model test or flow run that covers it. The runs are listed in the
verification document, and a row whose run fails is also listed in
``signoff/pending``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R1
     - serious
     - A path d samples after the body start (d above 72) also shows as an
       image 72 lags earlier. At d = 584 both peaks are at -6 dB and the
       leading edge is reported 72 lags early.
     - None that keeps the required prefix dropping. The specification
       states the image and the lag-to-delay mapping.
     - bench ``image`` (d = 584 and d = 900 against the model)
   * - R2
     - serious
     - An occasion on symbols 12 and 13 drops the next slot's 88-sample
       prefix in block 1, so one path lands 16 lags apart in the two symbols.
     - Block 1 results after a long prefix are written 16 lags higher, the
       16 past lag 2,047 are dropped, and a first symbol writes zero to the 16
       that it does not cover.
     - bench ``long_prefix`` (delay 1,300 gives one profile peak above lag
       1,023, at 1,228; the reported edge is the S1 copy at lag 204)
   * - R3
     - minor
     - One 32-bit bin per handshake makes a full reference rewrite longer
       than the gap between occasions, and a write during an occasion lands
       before or after a multiply by chance.
     - One 128-bit word per transfer with an auto-incrementing address. A
       commit is held, with ``REF_PENDING``, while an armed occasion still
       has a multiply to do.
     - bench ``reference_write``
   * - R4
     - serious
     - With the partition gates open only for occasions, a reset while idle
       reaches no partition register, and BIST and reference writes between
       occasions never run.
     - Each gate enable is the OR of the occasion window, a reset hold, the
       BIST run and a pending reference write. The enables reset to open.
     - bench ``resets`` and ``mbist`` (BIST with no occasion armed), and the
       four-state run after reset
   * - R5
     - serious
     - Settings and BIST results crossing bit by bit can be seen half
       updated, and an occasion armed during a search changes its settings.
     - Settings live in ``clk``-domain registers written through one held
       transfer, each occasion copies them at ``ARM``, and only single-bit
       status crosses back through synchronizers.
     - bench ``settings`` and ``mbist`` (fault read right after done),
       sign-off crossings of both levels
   * - R6
     - serious
     - A report waiting on ``rpt_tready`` when the gates close is repeated
       over and over, and a stalled profile read is overwritten.
     - The report queue and output run on the ungated clock, the profile
       read never stalls, and the newest report is dropped with a sticky
       ``OVERFLOW`` and a ``DROP_COUNT``.
     - bench ``backpressure``
   * - R7
     - minor
     - Ring beats just after ``ring_rst_n`` rises are lost, and during a
       core reset alone the node takes requests into logic in reset.
     - The forwarding path is never reset, and requests are refused while
       either reset is active.
     - bench ``resets`` and ``reset_cdc``
   * - R8
     - minor
     - A gate that closes while a boundary register holds a valid sample
       replays it at the next opening and shifts the profile by one lag.
     - A gate closes only after one cycle in which every partition input and
       output is idle, and the ring writer starts on the occasion's first
       mark.
     - bench ``settings`` and ``backpressure`` (each occasion ends at a
       drawn phase of the 36-cycle beat)
   * - R9
     - serious as reported
     - With port registers on leaves balanced to the partitions, report
       outputs cannot meet 480 ps after the edge.
     - No change. Port delays count from the mean clock arrival at the
       level's own registers.
     - sign-off timing of ``srs_top`` in ``func`` and ``mbist``, and flat
       timing (the top's whole run and the flat check are still open)
   * - R10
     - serious as reported
     - The sizing rule can pick four units where two meet the search time.
     - The rule stays. The specification states the lags searched and the
       block time for the value chosen.
     - first synthesis counts in ``runs/`` and bench ``workload``
       (``search_cycles``)
   * - R11
     - minor
     - Every SRAM input needs about 63 ps of hold at the fast corner against
       about 50 ps of data delay, on thousands of pins.
     - Each macro clock pin has its own clock gate, placed on the register
       tree at an earlier tap.
     - fast-corner hold in sign-off: +11.1 ps at the partition (run P7); the
       top's whole run is still open
   * - R12
     - minor
     - The register file's Liberty charges clock energy on both clocks at
       every edge, which doubles the current that the grid was sized for.
     - Each macro clock is gated by its access enable, and the drop analysis
       counts Liberty power plus the estimate.
     - sign-off power and ir checks of ``srs_part``: 72.3 mW on the workload,
       64.9 mW of it the macros, and 0.48% drop (run P7)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - S1
     - serious
     - Four identical symbols and one path at delay 1,196: every symbol after
       the first also sees the previous symbol's copy at lag 100, so the
       leading edge is reported at lag 100, one symbol early.
     - Open. The method correlates each symbol against a window that holds
       the previous symbol's tail. A fix compares the power at L and
       L + 1,024 before choosing the edge, which the spine does not do yet.
     - model test (known miss), and the report of bench ``long_prefix``
   * - S2
     - serious
     - A comb-4 SRS repeats every 256 samples, so a path at delay 300 also
       gives a stronger replica at lag 44, which is reported.
     - Open. The block has no comb setting and no rule for replicas.
     - model test (known miss)
   * - S3
     - serious
     - A path at delay 600 gives a peak at 600 and a stronger image at 528,
       and 528 is reported.
     - Open, as R1. Testing each candidate against L + 72 is not built.
     - model test (known miss) and bench ``image``
   * - S4
     - minor
     - Zeroed lags 1,024 to 1,039 of a one-symbol occasion before a long
       prefix halve the CFAR noise estimate beside them and raise the false
       alarm rate there.
     - Open. CFAR leaves out only the cells outside the profile.
     - model test (known miss)
   * - S5
     - minor
     - A reset synchronizer output falls asynchronously and reaches flops
       that take it as data, so a running ring or report interface can see a
       metastable edge.
     - Each reset synchronizer passes its output through two plain flops in
       its own domain before any use. The reset lengths include them.
     - bench ``reset_cdc`` and sign-off crossings
   * - S6
     - serious
     - After a dropped report, later reports are matched to the wrong
       occasion because a report does not say which occasion it belongs to.
     - Each occasion carries the ``TAG`` written before ``ARM``, returned in
       beat 0 of its report.
     - bench ``backpressure`` (tags of every report)

Verification
============

The top-level testbench drives ``srs_top`` at its ports only. It was written
from the interface document and the specification, and it compares every
report with the reference model. The model's generator writes the stimulus
and the expected reports into ``tests/cases/``, one folder per case.

The bench is made of these parts:

========================= =================== ================================================
File                      Module or package   Role
========================= =================== ================================================
``tb/srs_tb.sv``          ``srs_tb``          clocks, resets, the design as ``dut``, the runs
``tb/srs_tb_pkg.sv``      ``srs_tb_pkg``      register map, case reader, report of a profile
``tb/srs_tb_ring.sv``     ``srs_tb_ring``     ring driver and forwarding checker
``tb/srs_tb_source.sv``   ``srs_tb_source``   sample stream and ``smp_tready`` checks
``tb/srs_tb_monitor.sv``  ``srs_tb_monitor``  report consumer and AXI4-Stream assertions
``tb/srs_tb_pending.sv``  ``srs_tb_pending``  held reference word and ``REF_PENDING``
``tb/srs_tb_faults.sv``   ``srs_tb_faults``   port faults for the error-injection runs
========================= =================== ================================================

Running the bench
-----------------

Run ``tb/run_bench.sh`` (or ``make bench``) from the project root. It builds
the bench once in Verilator under ``build/srs_tb/bench/``, runs every entry of
the table below with ``+period_ns=0.9042`` added, runs ``reset_cdc`` once in
the four-state simulator, and then runs the error-injection cases. It prints
each verdict with its time and ends with a ``passed, failed`` count. A run
passes when its last line is ``BENCH PASS``. A failed check prints
``ERROR`` with the reason, then ``BENCH FAIL``, and stops the run at once.

To repeat one run, call the built bench directly, for example
``build/srs_tb/bench/verilator/srs_tb +test=resets +seed=6 +period_ns=0.9042``.
The sign-off configuration must list the same plusargs entries, the bench
files in the order of ``tb/srs_tb.f``, the data folder ``tests/cases`` and a
time scale of 1 ns / 1 ps.

Stimulus
--------

``clk`` runs at 0.904 ns, which is 0.9042 ns at the bench's 1 ps step, and a
run fails if ``+period_ns`` asks for a period more than 1% away.
``ring_clk`` runs at 10 ns, with a first edge that the seed places anywhere
in the first period. Every delay in the bench is a constant, because a delay
that Verilator cannot prove nonzero makes it evaluate the whole design in its
active region on every event, which slows every run many times over.

The sample source sends one beat every 36 ``clk`` cycles and never waits. You
arm an occasion with the stream quiet, and the source then plays the case from
its ``first_mark`` line. Once the case runs out, it sends zero samples with a
mark every 1,096 beats. Between beats it puts random values on ``smp_tdata``
and ``smp_tuser`` with ``smp_tvalid`` low. While the core is in reset it sends
no beat.

The ring driver sends one beat per ``ring_clk`` cycle. A request is repeated,
one copy at a time, until it comes back accepted, and a run fails after 400
refusals. Cycles without a request carry random beats for other nodes, beats
without ``VALID`` and beats for this node that are already accepted.

The reference is written as ``REF_DATA0`` to ``REF_DATA7`` on consecutive
cycles followed by ``REF_COMMIT``. When a case changes the reference, only the
words that differ are written. A full reference takes about 108,000 ``clk``
cycles.

Checks in every run
-------------------

These checks are on from the end of the first reset:

* Every beat on ``ring_out`` equals the beat that entered two cycles earlier,
  except a request to node ``0x2B`` that comes back with ``ACCEPT`` set, the
  same head and, for a write, the same data. ``ring_out`` is never unknown.
* ``smp_tready`` is high from the 25th ``clk`` edge after ``rst_n`` rises.
* ``smp_tready`` and ``rpt_tvalid`` are low from the third ``clk`` edge after
  ``rst_n`` falls.
* ``rpt_tvalid``, ``rpt_tlast`` and, while valid, ``rpt_tdata`` are never
  unknown. ``rpt_tlast`` is set on the third beat of a report only.
* The report stream obeys the rules of the interface document (Report), as
  the monitor checks them:

  =============== ==============================================================
  Check           Rule
  =============== ==============================================================
  ``valid_held``  a beat offered and not taken keeps ``rpt_tvalid`` high
  ``data_held``   a beat offered and not taken keeps ``rpt_tdata``
  ``last_held``   a beat offered and not taken keeps ``rpt_tlast``
  ``beat_rate``   with ``rpt_tready`` high at the two edges before, the next
                  beat is valid while a report is part sent or while the run
                  knows that reports are held
  ``reset``       no beat is offered in the first 2,000 cycles after a core
                  reset, since no new report can be ready so soon, so any beat
                  there was held across the reset
  =============== ==============================================================

  The first three are concurrent assertions.

  Beats that are lost, repeated or reordered show as a report that differs
  from the model or as ``rpt_tlast`` on another beat than the third.
* ``scan_out`` is zero.
* Every register reads its reset value after power-up, unnamed bits read as
  zero, an unlisted index reads as zero and ignores a write, and ``STATUS``
  sets no bit above bit 6. ``COMB`` takes a write of each of its two bits.
* No report is left over at the end of the run.
* The search of an occasion's last symbol takes at most 39,456 cycles (one
  symbol with a short prefix), as ``search_cycles`` measures it.

Each report is compared, all three beats, with the report for the settings
used. For the case's own settings this is the model's ``expected.hex``. For
other CFAR settings or another ``COMB`` the bench applies the rules of the
specification (Profile sum and CFAR, Leading edge) to the model's
``profile.hex``, since the profile does not depend on ``CFAR_WINDOW``,
``CFAR_GUARD``, ``CFAR_SCALE`` or ``COMB``. The image offsets, the block 1
offset, the copy offset and the gap are taken from the prefixes of the case's
marks. Loading a case checks that these rules give ``expected.hex`` for every
occasion of the case.

Each occasion writes all seven settings, ``COMB`` as log2 K of the case's
``comb``, and reads them back before ``CTRL.ARM``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 24 50 12

   * - Run
     - Plusargs
     - What it checks
     - Review
   * - workload
     - ``+test=workload +seed=1``
     - The four-symbol occasion of case ``workload`` against the model, and the
       figures ``search_cycles`` and ``report_latency_cycles``.
     - R10
   * - mbist
     - ``+test=mbist +seed=2``
     - BIST with ``mbist_mode`` high and no occasion: all fail bits clear and
       the figure ``mbist_cycles``. A stuck bit in every macro at once, in
       each of the 16 bytes in turn, sets the fail bit of every macro that has
       the byte, and three runs with a stuck bit around one read of the
       checkerboard pass check its background (see Memory BIST faults). A
       stuck bit at a word and bit drawn from the seed in ring macro 2 of
       ``u_part_ne``, FFT bank 1 of ``u_part_nw``, FFT bank 5 of
       ``u_part_sw``, accumulator macro 1 of ``u_part_se`` and reference macro
       1 sets exactly fail bit 16, 5, 37, 55 and 57, read right after
       ``MBIST_DONE``. A clean run started after a failing one must read all
       fail bits as zero right after the start. A start during a run and a
       start with ``mbist_mode`` low are ignored, an ``ARM`` during BIST is
       refused, and a core reset clears the results. A start after that
       reset, with the partition gates closed, and a stuck bit in
       accumulator macro 0 of ``u_part_nw`` sets exactly fail bit 12. Two
       core resets in the middle of a sweep, the second in the last element
       of the checkerboard pass, where every operation is a read, are each
       followed by a clean run that must take the clean run's length within
       one STATUS poll (45 cycles) and set no fail bit.
     - R4, R5
   * - image
     - ``+test=image +seed=3``
     - Single paths at delays 584, 900 and 1,050 against the model. The CFAR
       finds the images at lags 512, 828 and 978, and the image rule must
       report the paths at lags 584 and 900, and the path at delay 1,050,
       which has no lag of its own, with the lag and value of its image. Each
       case's reference is written between the occasions.
     - R1, S3
   * - long_prefix
     - ``+test=long_prefix +seed=4``
     - Symbols 12 and 13 with a long prefix next and a path at delay 1,300,
       against the model. The case's profile must peak once above lag 1,023, at
       lag 1,228, and the copy rule reports it from the candidate at lag 204.
       Then case ``long_prefix_late``, in which only symbol 13 carries the
       path. Its candidate and report are lag 1,228, which moves if any
       antenna loses the 16-lag offset of the long prefix, and the bench
       checks that both lie past lag 1,023. In this occasion an extra mark
       follows the mark that starts the last search by 100 beats and must
       leave the report unchanged.
     - R2
   * - reference_write
     - ``+test=reference_write +seed=5``
     - A commit during an occasion: it is accepted at its repeat and its word
       is held, a second commit waits until the last multiply, and the first
       report equals the model with the old reference, the second with the
       new one (see Release 1.2 bench).
     - R3, R4
   * - resets
     - ``+test=resets +seed=6``
     - A core reset while idle, during which ``MBIST_START``, ``REF_DATA0``,
       ``REF_ADDR``, ``REF_COMMIT``, ``ID`` and ``STATUS`` requests come back
       unchanged and take no effect, ``REF_DATA0`` to ``REF_DATA7`` are kept
       and the core registers reset. A report is then held with
       ``rpt_tready`` low and lost in a core reset that ``rpt_tready`` stays
       low across, and nothing of it may follow. A core reset in mid-block
       gives no report. The next occasion, with random CFAR settings and comb
       and a random ``rpt_tready`` from the second reset on, runs through a
       ring reset alone, which clears ``REF_DATA0`` to ``REF_DATA7`` and
       leaves the settings and the report.
     - R4, R7
   * - reset_cdc
     - ``+test=reset_cdc +seed=7``
     - Both resets together at their minimum lengths, at power-up from the
       unknown or random start state and later in random traffic. A core reset
       in each ``clk`` cycle of a write's transfer, and a ring reset and both
       resets in each ``ring_clk`` cycle of it. After each, a write of another
       value to the same register lands, and a ring reset alone keeps the other
       registers.
     - R7, S5
   * - settings
     - ``+test=settings +seed=8``
     - Case ``back_to_back``: every setting rewritten during the first
       occasion, ``COMB`` with a code from 1 to 3 drawn from the seed, an
       ``ARM`` while busy refused with ``ARM_REFUSED`` held until the next
       ``ARM``, and the second occasion armed right after the first report.
       Both end at different phases of the sample beats, with a reference
       commit between them.
     - R5, R8
   * - backpressure
     - ``+test=backpressure +seed=9``
     - ``rpt_tready`` low over three occasions with windows of 2, 16 and random
       cells and random guard, scale, tag and comb: two reports held, the third
       dropped with ``OVERFLOW`` and ``DROP_COUNT`` of 1. The held reports
       arrive in order with their own tags, back to back (six beats in six
       cycles) under continuous ``rpt_tready``, the dropped one never
       follows, and ``CLEAR_OVERFLOW`` clears both. Two more occasions follow,
       one with ``rpt_tready`` toggling every cycle and one with stalls of
       2,000 to 8,000 cycles between open windows of 1 to 20 cycles, and
       both reports must equal the model. The first occasion's guard and
       scale are drawn from those (scales 16 to 63) whose first run has three
       crossing lags or more and falls from its first lag, which must stay
       the run's peak.
     - R6, S6, R8
   * - late
     - ``+test=late +seed=10``
     - Case ``repeats_late``, three symbols with a path at delay 1,500: the
       CFAR's candidate is the image at lag 332 of the previous symbol's copy
       at lag 404, and the image and copy rules must report lag 1,428. Then
       case ``gap``, one symbol before a long prefix with a path at delay
       1,118 (lag 1,046), whose first crossing lag has lags 1,024 to 1,039
       among its cells and must count 12 cells, not 16. Then case
       ``two_paths``, two symbols with paths at delays 300 and 1,300. The
       later path's copy at lag 204 leads the profile, the crossing lags form
       six runs, and only the second run's peak at lag 228 gives the report
       of lag 300.
     - S1, S4
   * - comb
     - ``+test=comb +seed=11``
     - Case ``comb4``, a comb-4 reference with ``COMB`` at 2 and a path at
       delay 300, whose replica at lag 44 crosses first. The bench checks that
       the rules with K = 1 give another report. Then case ``saturation``,
       whose samples are clipped to -16,384 to 16,383 and whose first two
       bodies hold 128 pairs of samples at -16,383 in I and Q, so that block
       0's first forward stage takes no shift and adds each pair to -32,766,
       three below the butterfly's saturation bound.
     - S2
   * - commit_open to reset_overlap
     - ``+test=commit_open,commit_open_bist,held_requests,held_resets,lock_end,reset_overlap +seed=12``
     - The six tests of the held reference commit, in order (see Release 1.2
       bench).
     - E1 to E9

Every reset in ``resets``, ``reset_cdc`` and ``mbist`` is released while an
``ID`` read is sent in every ``ring_clk`` cycle, the first one taken in the
cycle in which the reset ends. Each read must come back unchanged while the
reset is seen, and accepted with ``0x5253`` from the bound below on. Once one
is accepted, every later one must be.

The gate-phase runs of the design review are part of ``settings`` and
``backpressure``. In each of their occasions the stream is delayed once, by a
number of cycles from 0 to 35 drawn from the seed, 100 beats after the mark
that starts the last search. The schedule is tied to the marks, so this is
the only way to end occasions at different phases of the 36-cycle beat.

Memory BIST faults
------------------

The macro models read one bit as 1 in every macro whose instance path ends
in the name that the bench sets, at the word and bit that it sets. Every
macro path ends in ``u_macro`` and every SRAM path in ``u_sram.u_macro``, so
these names put the fault into all 58 macros or into the 26 SRAMs at once.
Each fault run draws its word and bit from the seed, and a register-file
fault stays within 128 words of 64 bits. A collar reduces its compare to one
miss bit a byte, so the bench places a fault in every byte in turn, bytes 8
to 15 in the SRAMs only.

A stuck-at-1 bit is always found by the solid pass, so the checkerboard
background needs a fault that is present for part of the sweep only. The
bench turns the fault on for 200 cycles either side of the read of word w in
the third element of the checkerboard pass, which is operation
2,560 + 768 + 2w of the sweep. The other reads of word w are at least 512
operations away. That read expects the inverse of the background, so the bit
fails only where the checkerboard holds 1 at that word and bit. With w and a
bit b both even and drawn from the seed, the runs at (w, b), (w + 1, b) and
(w, b + 1) must each fail either every macro or none, and the first must
differ from the other two.

The window is placed from the cycle in which the ring accepts
``MBIST_START``. On the RTL the first BIST operation comes 45 to 47 cycles
before it, measured in the ``mbist`` run with seeds 2, 3, 11 and 12, and the
bench takes 46. If a change to the design moves this by more than 200
cycles, the window misses the read, no macro fails in any of the three runs
and the check fails, so a misplaced window is never taken for a pass.

Bounds
------

The bench holds the design to these numbers from the interface document:

================================================ ====================================================
Rule                                             Bound applied by the bench
================================================ ====================================================
Reset lengths (Resets)                           ``rst_n`` low for 128 to 328 ``clk`` cycles,
                                                 ``ring_rst_n`` for 8 to 26 ``ring_clk`` cycles
Ring refuses during a reset                      requests taken from 3 ``ring_clk`` cycles (plus 4
                                                 ``clk`` cycles for ``rst_n``) after a reset asserts
                                                 until it ends
Ring accepts after ``ring_rst_n``                a request taken 4 cycles after the first
                                                 ``ring_clk`` edge that follows the rise
Ring accepts after ``rst_n``                     a request taken 6 cycles after the first
                                                 ``ring_clk`` edge that follows the rise plus 24
                                                 ``clk`` cycles (2 for the ``STATUS`` synchronizer,
                                                 then 4)
``MBIST_DONE``                                   seen within 6,100 cycles of the start's acceptance
Held commit                                      accepted no earlier than the mark that starts the
                                                 last search plus (``BLOCKS`` - 1) x ``BLOCK_CYCLES``
                                                 + ``REF_LEAD`` + 2,048 / ``BFLY_UNITS`` - 16 cycles
Report                                           offered after the mark that starts the last search,
                                                 and within (N + ``BLOCKS`` + 1) x 1,112 x 36 +
                                                 ``BLOCKS`` x ``BLOCK_CYCLES`` + 8 x ``LAGS`` + 20,000
                                                 cycles of arming
Search of one symbol (specification)             ``search_cycles`` of every occasion at most 39,456
================================================ ====================================================

``search_cycles`` counts ``clk`` cycles from the beat that carries the mark of
symbol j + 1 + ``BLOCKS`` (j being the last symbol of the occasion), which
starts the last search, to the first cycle of the first report beat. It
includes the profile readout, the CFAR, the one to five extra profile reads of the
leading-edge rules and the report queue, so it bounds the search of one
symbol from above. ``report_latency_cycles`` counts ``clk`` cycles from the
beat that carries the last sample of symbol j's body (the beat before the
mark of symbol j + 1) to the same first report cycle. It adds the ``BLOCKS``
symbols that the last search waits for, so it is ``search_cycles`` plus
``BLOCKS`` symbols plus one beat. Each run that reports an occasion to a
ready consumer prints the largest of both over its occasions.
``mbist_cycles`` counts ``clk`` cycles from the acceptance of the
``MBIST_START`` write to the ``STATUS`` read that first shows
``MBIST_DONE``.

Results
-------

These are from one run of ``tb/run_bench.sh`` with the seeds of the table, on
a build machine with other jobs running:

================= ========= ==========================
Run               Result    Verilator run time (s)
================= ========= ==========================
workload          pass      2.7
mbist             pass      1.6
image             pass      4.9
long_prefix       pass      3.3
reference_write   pass      1.9
resets            pass      5.7
reset_cdc         pass      0.4
settings          pass      2.9
backpressure      pass      6.8
late              pass      5.7
comb              pass      3.7
All runs                    39.4
================= ========= ==========================

The same run, with the skid buffer in the report block, gave
``search_cycles`` 32,144 in ``workload`` and at most 36,272 (``repeats_late``
in ``late``, limit 39,456), ``report_latency_cycles`` 111,668 in
``workload`` and at most 115,220, and ``mbist_cycles`` 5,177 (limit 20,000),
the same figures as before the stage was added. Every error-injection case
failed on its check. The first request after a reset was accepted at most
38.8 ns after the reset ended. The
four-state run of ``reset_cdc`` passed with every control output known after
reset. The times vary with the load of the machine. ``mbist`` took 16 s
before the macro models compared the fault's address ahead of its instance
path, because Verilator evaluates both sides of the AND and the path compare
ran on every read.

Beyond the script, all nine runs also passed in the four-state simulator,
every run with seeds 31 and 32, ``reset_cdc`` with seeds 31 to 42, and
``reset_cdc``, ``mbist``, ``resets`` and ``long_prefix`` from a random start
state (Verilator with random initial values and the design's assertions off).
These were made before ``mbist`` and ``long_prefix`` took their present form.
The present ``mbist`` and ``long_prefix`` passed in the four-state simulator
with seeds 2 and 31 and with seeds 4 and 32, and from a random start state
with seeds 2 and 4. With the leading-edge rules in the RTL, all eleven runs
passed again in the four-state simulator with the seeds of the table. The
runs from a random start state were not repeated.

Error injection
---------------

``srs_tb_faults`` passes the outputs of the design to the bench unchanged,
unless ``+fault=N`` asks for one fault. ``tb/run_bench.sh`` runs each fault
and counts it as passed only when the run fails on the check named here.

===== =================================================== =================== ==============================================
Fault What is corrupted                                   Run                 Check that fails
===== =================================================== =================== ==============================================
1     ``rpt_tvalid`` drops for one cycle of a stall        backpressure        ``valid_held``
2     ``rpt_tdata`` changes in a stall                     backpressure        ``data_held``
3     ``rpt_tlast`` on every beat                          reference_write     ``rpt_tlast`` on the third beat only
4     one bit of the leading-edge lag                      reference_write     report against the model
5     a bit of beats without ``VALID``                     mbist               ring forwarding
6     requests accepted during ``rst_n``                   reset_cdc           refusal during a reset
7     requests refused for 30 cycles after a reset         reset_cdc           acceptance bound
8     ``smp_tready`` low for one cycle                     mbist               ``smp_tready`` high out of reset
9     ``smp_tready`` high during ``rst_n``                 mbist               ``smp_tready`` low in reset
10    ``rpt_tvalid`` high during ``rst_n``                 mbist               ``rpt_tvalid`` low in reset
11    ``scan_out[0]`` high                                 mbist               ``scan_out`` zero
12    ``STATUS.BUSY`` read as 0                            long_prefix         ``BUSY`` after ``ARM``
13    ``STATUS.REF_PENDING`` read as 0                     reference_write     ``REF_PENDING`` while a commit waits
14    ``STATUS.OVERFLOW`` read as 0                        backpressure        ``OVERFLOW`` after a drop
15    ``DROP_COUNT`` read as 0                             backpressure        ``DROP_COUNT`` after a drop
16    ``MBIST_FAIL1`` read as 0                            mbist               fail bits with a stuck bit in every macro
17    ``STATUS.ARM_REFUSED`` read as 0                     mbist               ``ARM`` refused during BIST
18    bit 0 of ``CFAR_SCALE`` inverted on reads            mbist               reset values
19    no report offered                                    long_prefix         report deadline
20    commits accepted at their first request              reference_write     commit held during an occasion
21    bit 2 of ``SYMBOLS`` set on reads                    mbist               reset values
22    ``rpt_tlast`` unknown (four-state run)               mbist               control outputs known
23    first report held back for 8,000 cycles              workload            search of one symbol
24    bit 1 of ``COMB`` cleared on reads                   comb                ``COMB`` write and read back
25    ``rpt_tlast`` changes in a stall                     backpressure        ``last_held``
26    the second beat of a report hidden for one cycle     workload            ``beat_rate``
27    ``rpt_tvalid`` high 100 cycles after a reset         mbist               ``reset``
===== =================================================== =================== ==============================================

Broken copies of the cases are also run: one without ``profile.hex``, which
must fail because the file cannot be read, one with a changed bit in
``expected.hex``, which must fail the check of the bench's rules against the
model, and one with ``short`` in place of ``long_prefix_late``, which must
fail because its report lies below lag 1,024. Eight more each put another case
in place of one case, and the run must stop on that case's own check before
the case's occasion starts:

=============== ================= ============ ====================================================
Case replaced   Replaced by       Run          Check that fails
=============== ================= ============ ====================================================
single_d584     short             image        report 72 lags after the candidate
image_1050      single_d900       image        report of a path without a lag of its own
repeats_late    long_prefix_late  late         candidate below lag 1,024, report above it
gap             image_1050        late         report changes with the gap's lags taken as cells
two_paths       long_prefix       late         report changes without the second run
comb4           short             comb         report changes with K = 1
saturation      short             comb         samples within -16,384 to 16,383, pairs at -16,383
short           single_d900       backpressure some first run falls from its first lag
=============== ================= ============ ====================================================

Report output stage
-------------------

The report block ends in a skid buffer (interface document, Report), and
``tests/unit/spine/tb_report.sv`` tests it at the block's ports. You run it
with the other spine benches as ``tests/unit/spine/run.sh``, in Verilator and
in the four-state simulator. The bench pushes reports with fields drawn from
the seed and keeps its own queue of expected beats. A report stays in that
queue until the edge after its last beat is taken, so a push at the edge of
that take is dropped when two are held, and the model predicts every drop,
``OVERFLOW`` and ``DROP_COUNT`` from this. The phases run in this order:

======================= =========================================== ===============================
Phase                   ``rpt_tready``                              Reports pushed
======================= =========================================== ===============================
Continuous ready        high                                        every third cycle, then in 25%
                                                                    of cycles
Light and heavy load    random, high in 70% and then 20% of cycles  in 3% and then 10% of cycles
Toggling                inverted every cycle                        in 8% of cycles
Long stalls             low for 1,000 to 4,000 cycles, then high    in 1% of cycles
                        for 1 to 60
Last take               high                                        two held, then one at the edge
                                                                    that takes the first one's last
                                                                    beat and one at the edge after
Saturation              low                                         in 50% of cycles, until
                                                                    ``DROP_COUNT`` is 255, then
                                                                    ``CLEAR_OVERFLOW``
Resets                  low or random across 12 core resets         in 5% of cycles between them
======================= =========================================== ===============================

Six of the resets come with a beat stalled at the output and the skid
register full, and six after part of a report was taken. These checks run at
every edge:

=================== ================================================================
Check               Rule
=================== ================================================================
``valid_held``      as in the top-level bench, a concurrent assertion
``data_held``       as in the top-level bench, a concurrent assertion
``last_held``       as in the top-level bench, a concurrent assertion
``beat_rate``       with ``rpt_tready`` high at the two edges before, a beat is
                    valid while a report pushed two or more edges earlier is
                    held. A report pushed into an empty block is valid at the
                    second edge after its push, as it would be without the stage.
``scoreboard``      every beat taken is the next expected beat, with
                    ``rpt_tlast`` on the third only, and nothing is left after
                    the drain
``reset``           ``rpt_tvalid`` is low from the first cycle of the reset (the
                    bench ties ``port_rst_n`` to ``rst_n``), and
                    the first beat after it is the first beat of a report pushed
                    after it
``drops``           ``OVERFLOW`` and ``DROP_COUNT`` equal the model's
``ready_paths``     ``rpt_tready`` is inverted for one time step in mid-cycle,
                    and no output and none of ``beat_take``, ``pop`` and
                    ``drop`` (the inputs of the queue's registers) may follow it
=================== ================================================================

``ready_paths`` is the only check that looks inside the block, because a
ready that reaches the queue without a register gives the same port
behaviour. The run fails if a phase missed its case: a beat due under
continuous ready, two reports back to back, a report into an empty block, a
push dropped at the take of a last beat and one accepted at the edge after.

``run.sh`` also builds the bench on twelve broken copies of
``rtl/srs_report.sv``, each made by ``sed`` under ``build/spine/unit/broken/``,
and passes only if each run fails first in the check named here:

======================== ============================================================ ==================
Copy                     Edit                                                         Check that fails
======================== ============================================================ ==================
report_data_stalled      the output data reloads from the queue while stalled         ``data_held``
report_last_stalled      ``rpt_tlast`` reloads from the queue while stalled           ``last_held``
report_valid_gap         ``rpt_tvalid`` hidden while the skid register is full        ``valid_held``
report_skid_unused       the skid register never loads, so its beat is lost           ``scoreboard``
report_skid_twice        the queue keeps a beat that went to the skid register, so    ``scoreboard``
                         it is sent twice
report_bubble            no beat leaves the queue while a last beat is in the output  ``beat_rate``
report_ready_to_queue    the queue takes ``rpt_tready`` as its ready (no skid)        ``ready_paths``
report_ready_to_output   ``rpt_tvalid`` raised by ``rpt_tready`` with a beat queued   ``ready_paths``
report_reset_keeps_skid  the reset leaves the skid register valid                     ``reset``
report_reset_valid_late  ``rpt_tvalid`` not masked by the reset                       ``reset``
report_stage_not_held    a report whose last beat is in the stage not counted held    ``drops``
report_old_free_rule     a report freed at the take of its last beat (with            ``drops``
                         ``+ready_paths=0``, since this rule reads ``rpt_tready``)
======================== ============================================================ ==================

The runs ``report_broken`` and ``report_stream_broken`` corrupt an expected
beat and a stalled output beat, and must fail too.

The same kind of copy was built into the top-level bench by hand, one at a
time, and run with ``+seed=9``. The copy is listed ahead of ``-y rtl`` in a
copy of ``tb/srs_tb.f`` under ``build/srs_tb/broken/``. For example:

.. code-block:: sh

   sed -z 's/\(rpt_tlast <= skid_valid ? skid_last : beat_last;\n    end\)/\1\n    if (!out_free) rpt_tdata <= beat_data;/' \
     rtl/srs_report.sv > build/srs_tb/broken/data_stalled/srs_report.sv
   sed 's#^-y rtl$#build/srs_tb/broken/data_stalled/srs_report.sv\n-y rtl#' tb/srs_tb.f \
     > build/srs_tb/broken/data_stalled/srs_tb.f
   verilator --binary --timing -j 4 -Wno-fatal --top-module srs_tb \
     -f build/srs_tb/broken/data_stalled/srs_tb.f -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     --Mdir build/srs_tb/broken/data_stalled/verilator -o srs_tb
   build/srs_tb/broken/data_stalled/verilator/srs_tb +test=backpressure +seed=9 +period_ns=0.9042

The other copies carry the edit of the unit bench's copy of the same name
(without ``report_``):

================= ============ ==================================================================
Copy              Run          First failure
================= ============ ==================================================================
data_stalled      backpressure ``data_held``
last_stalled      backpressure ``last_held``
valid_gap         backpressure ``valid_held``
bubble            backpressure ``beat_rate``, between the two held reports
skid_unused       backpressure ``OVERFLOW`` is 0 after three stalled reports, because the lost
                               beats let the first report leave the queue
skid_twice        backpressure ``rpt_tlast`` on beat 2 of a report is 0
reset_keeps_skid  resets       ``reset``, a beat offered 7 cycles after the core reset
================= ============ ==================================================================

Each of these builds took one to two minutes on a loaded machine, and the
bench's own build five to seven minutes at the default optimization, so
``tb/run_bench.sh`` does not run them. Faults 1, 2 and 25 to 27 keep each
top-level stream check in the script's runs.

Limits
------

* ``smp_tready`` and ``rpt_tvalid`` fall at the second ``clk`` edge after
  ``rst_n`` falls, as the interface document gives it, and the bench
  allows this.
* The window of the checkerboard fault relies on the measured lead of the
  BIST sweep over the ring's acceptance of the start (Memory BIST faults).
* A collar's compare is checked at one bit of each byte in a run of
  ``mbist``. Other seeds reach other bits.
* The extra mark in ``long_prefix`` shortens a symbol below 1,096 samples,
  which the interface does not allow. It is the only input that breaks an
  interface rule, and it lies after the last mark that the occasion needs.
* ``DROP_COUNT`` saturating at 255 is not reached, since that needs 257
  occasions. The unit bench of the report block reaches it.
* At the top level, ``beat_rate`` covers the rest of a report and the two
  reports held in ``backpressure``, and not a report pushed while another is
  being sent. The unit bench covers that case. The check that
  ``rpt_tready`` reaches no output and no queue register runs only in the
  unit bench.
* ``ring_clk`` runs at 10 ns in every run, and ``clk`` only at the period of
  the specification.
* The bench's leading-edge rules follow the specification and agree with
  the model on every case.
* The specification gives the delay of block 1 lag u as 1,096 + u, which
  holds only with o of 0. The bench and the model take a block 1 lag L as
  delay L + 72, as the interface document does, which with o of 16 is
  1,112 + u.
* ``COMB`` bit 0 changes no case's report: ``comb4`` gives the same report
  with K = 4 and 8, and with K = 1 and 2. Only bit 1 reaches a report check
  beyond the register's read-back.
* The random comb of ``resets`` and ``backpressure`` changes no report for
  case ``short``, whose reference has no comb.
* The partition's assertions start only once their module's reset has been
  seen low (commit 62a5e82). Before that, from a random start state, they
  fired at time 0 in the sign-off's gate-level runs of the top (run T8).
* The macro models find the faulty macro by its instance path, compared name
  by name with leading ``u_`` removed, because the sign-off's flattened
  netlists name a macro ``\u_u_ring.g_macro[2].u_sram.u_macro`` where the RTL
  has ``u_ring.g_macro[2].u_sram.u_macro`` (commit 776102c). Both levels'
  gate-level BIST runs pass with it (runs P9 and T9).
* The case ``reference_swap`` holds a second occasion with the new reference,
  which is not run, to keep the runs within their time. A search with a
  reference written between occasions is covered by ``image``.

Mutants without a test
----------------------

With this bench the mutant check of the top's sign-off caught 26 of the 30
mutants drawn over all modules (at least 26 are needed) and 18 of the 20
drawn in control logic (at least 14), and one mutant of each draw was proved
equivalent. The draw depends only on the RTL, and the sign-off run before
this bench caught 25 and 18 of the same mutants. The one caught since then
decodes the CFAR's ``FINISHED`` phase in place of ``SEARCH`` for
``peak_value`` (``srs_cfar.sv`` line 394), so that the first crossing lag
never loads the peak. It is caught by ``backpressure``, whose first occasion
takes a guard and scale whose first run of crossing lags falls from its
first lag. The case ``two_paths`` does not catch it, although its crossing
lags form six runs, because its first run does not fall from its first lag.
Earlier figures were 26 of 30 and 19 of 20 in run T9, and 26 of 30 and 17
of 20 for the partition in run P9, then 18 of 20 in run P10 with the core
resets in mid-sweep.

The skid buffer changed the RTL and so the draw (run T13). Its draw holds
two mutants of the report block, a stuck bit of the output data's select
(caught by ``reference_write``) and an inverted ``rpt_tlast`` load (caught by
``resets``), and caught 26 of 30 and 18 of 20 again. The six survivors are
the same changes as before; the FFT bank's read enable moved from number 18
to 19 of the draw.

The top's run leaves six mutants alive. Each was read from the mutant list
and reasoned about from the RTL, and none was proved. No run was found that
shows any of them at the ports:

* The hold of ``done`` in one partition's BIST controller inverted, so that
  ``done`` flips while it should hold. The four partition controllers start
  and finish in the same cycle, ``done`` is set in that cycle as before, and
  the BIST sequencer leaves its wait in that same cycle. It never looks at the
  flipping value.
* The ``settled`` term of the fail-bit capture in the BIST sequencer held
  at 1. The capture also needs every controller's ``done`` to fall and rise
  again after the start, which takes a whole sweep of 5,120 cycles, while
  ``settled`` is set 31 cycles into the run. The fail bits read right after
  a start in ``mbist`` are zero with this mutant too, because the sequencer
  clears them 30 cycles into the run, before the ring's read reaches the
  core.
* The read enable of one FFT bank held high. The engine takes a bank's read
  word only in the cycle after a read that it enabled, so the extra reads are
  never used.
* The reset hold of the partition gates never ending (bit 3 of its count
  stuck at 0), and the profile readout of one accumulator never stopping.
  Both only keep the partition clock gates open, and a partition whose
  inputs are idle changes no register in the extra cycles. The extra
  profile words are never summed, because the profile sum adds only lags
  that all four partitions send in the same cycle, the next ``OP_READ``
  restarts the readout, and the accumulation's own reads and writes take the
  macro port ahead of a readout read.
* The copy rule's ``copy_delay`` in ``srs_resolve`` loaded in every cycle
  instead of in ``SECOND_REQUEST`` alone. It is computed from the chosen lag,
  which is loaded one state earlier and not again before the round's result
  is kept, so it holds the same value whenever it is read. The register is
  gone since release 1.6's copy rule, and the mutant with it.

The partition's draw left seven survivors in run P9. One of them, the BIST
controller's read flag kept through a core reset, is now caught by the core
resets in mid-sweep of ``mbist``: the read in flight when the reset arrives
sets a fail bit after the next start has cleared them. The second reset is
placed where every operation is a read, because one at a random point of
the sweep met a read over a non-zero background in only about one run of
five. The other six were read from the mutant list and reasoned about, and
none was proved. Five of them have no test of their own:

* The accumulator's reset held off (``rst_accum_n`` stuck at 1). After a
  core reset the accumulator may finish a readout, but the CFAR takes no
  stream without its start, and the next block's zero fill rewrites the
  sums. No run was found that shows it at the ports.
* ``is_block`` inverted as the load condition of ``seg0``, ``seg1`` and
  ``shift`` (two draws). The spine holds the command fields after a block
  command, so loading them in the following cycles gives the same values.
  The spine never changes them before the block uses them, so no top-level
  run can reach this.
* The read gate of one FFT bank held open: extra reads, never used.
* The ``wr`` bit of the BIST operation stuck at 1 in one register-file
  collar's write enable. In a March C- read the collar then also writes the
  read's own expected word to the same address, which changes nothing in a
  good macro, and the injected faults act on the read side.

The sixth, bit 2 of the saturation bound in the butterfly inverted
(``value < -32764``, partition mutant 26), is now caught by case
``saturation`` in ``comb``. Only sums from -32,767 to -32,765 tell it
apart. The case makes butterfly unit 0 add pairs to -32,766 in block 0's
first forward stage, where the mutant clamps them to -32,768, and the report
then differs in beats 1 and 2. This was shown on the partition's mutated
netlist of the present draw, with and without the mutant selected, and not
yet in a whole sign-off run of the partition.

Release 1.2 bench
-----------------

In release 1.2 the core carries out a ``REF_COMMIT`` at once, locked or not,
holds its word while the reference is locked and writes it when the lock
ends (see "Release 1.2 plan: a held reference commit"). Its bench was first
kept as a patch in ``eco/`` and is now part of ``tb/``. It adds the pending
checker, rewrites ``reference_write`` and adds six tests, which run in order
as the twelfth entry of ``tb/run_bench.sh`` and of both levels' sign-off
lists. ``make bench`` runs them with the rest.

Two more targets, in ``scripts/bench.mk``, show that the new tests can fail:

=========================== ==================================================================
Target                      What it does
=========================== ==================================================================
``make bench-old``          copies ``rtl/`` and ``tb/`` to ``build/bench_fail/old/``, puts back
                            release 1.1's ``rtl/srs_regs.sv`` from commit 82d3d69 (read with
                            git, so the checkout needs its history) and runs ``commit_open``
                            and ``commit_open_bist``. It passes only if both fail at the
                            acceptance bound.
``make bench-broken``       applies each patch of ``tests/broken/`` to its own copy of
                            ``rtl/`` and ``tb/`` under ``build/bench_fail/broken/`` and passes
                            only if the named run fails at the named check.
=========================== ==================================================================

Both call ``scripts/expect_failure.sh``, which builds a copy without
optimization and checks that each run fails on its pattern.
``tb/run_bench.sh`` takes the project root from ``BENCH_PROJECT`` and its
output folder from ``BENCH_OUT``, and reads the sources from the folder that
holds it, so that it can also run from a patched copy. ``make eco-bench``
runs it that way for the next change to the released top, on a copy of
``rtl/`` and ``tb/`` with ``eco/rtl.patch`` applied, and ``eco/tb.patch``
where there is one.
While ``eco/`` holds no patch, every ``eco-*`` target only prints that there
is none.

Each test now runs in a process of its own. With every test inlined into
one initial block, Verilator made one function of it, whose compile took
most of the bench's ten-minute build. With the new tests added it had not
finished after 27 minutes. Now the bench builds in about two minutes.

New runs
~~~~~~~~

The sign-off allows twelve runs, so the new tests run in order as one
entry, ``+test=commit_open,commit_open_bist,held_requests,held_resets,lock_end,reset_overlap +seed=12``.
``+test=`` takes names separated by commas. You can run each test alone.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Test
     - What it checks
   * - commit_open
     - The failing case of release 1.1. One symbol into an occasion of case
       ``workload`` (four symbols), ``REF_ADDR``, ``REF_DATA0`` to
       ``REF_DATA7`` and ``REF_COMMIT`` for a word that the occasion must not
       use, then a ``DROP_COUNT`` read, ``TAG`` and ``SYMBOLS`` writes and
       ``CTRL.CLEAR_OVERFLOW``. Every request is timed, the longest wait is
       printed as ``FIGURE register_closed_ring_cycles``, and then each must
       have been accepted within the bound below. ``REF_ADDR`` reads the held
       word's address during the occasion, the report equals the model with
       the old reference, ``REF_ADDR`` reads the next address after it, and
       ``TAG`` and ``SYMBOLS`` keep the values written during the occasion.
   * - commit_open_bist
     - The same during a BIST run. The commit and the reads of
       ``MBIST_FAIL0`` to ``MBIST_FAIL3`` are accepted within the bound while
       the run goes on, and ``REF_DATA0`` to ``REF_DATA7`` take another word.
       The word stays held until ``mbist_mode`` falls. BIST overwrites the
       reference macros, so the other 511 words are written again, and an
       occasion of case ``short``, which needs the held word, must equal the
       model.
   * - held_requests
     - During an occasion of case ``short`` with a word held, every other
       kind of request within the bound: ``ID``, ``STATUS``, ``REF_DATA0`` to
       ``REF_DATA7`` written and read, every setting written and read back,
       ``DROP_COUNT``, ``MBIST_FAIL0`` to ``MBIST_FAIL3``, ``CTRL``, an
       unlisted index written and read, and ``CTRL`` writes of ``ARM``
       (refused, busy), ``MBIST_START`` (ignored, ``mbist_mode`` low),
       ``CLEAR_OVERFLOW`` and zero. A second commit then waits: no copy is accepted, ``ID`` and
       ``STATUS`` are, and a ``TAG`` read waits behind it. It is accepted no
       earlier than the occasion's last multiply (the bound of
       ``reference_write``). With ``mbist_mode`` high, a second commit and
       then a ``REF_ADDR`` write wait for a held word and are carried out in
       order when it falls. Wrong words placed first at their four addresses
       must all be replaced, which the next occasion's report shows.
   * - held_resets
     - A word held through a ring reset during an occasion, a ring reset and
       a core reset with ``mbist_mode`` high, a core reset during an
       occasion (which ends the lock, so the word is written right after the
       reset) and both resets (which drop it). Each reset falls in ring
       traffic with a settings write in its transfer, and ``REF_ADDR`` is read
       in every ring cycle from the one in which the reset ends. Every
       accepted read must return the held address, or the next one, or zero
       after both resets. Then a ring reset and a core reset in each of seven
       ring cycles of a locked commit's transfer. Where the core carried the
       commit out and the ring never accepted it, the word is sent again
       ``REF_ADDR`` first, that write must wait for the held word, and the
       word must land at its own address only. The last occasion needs every
       held word and must not see the dropped one.
   * - lock_end
     - ``mbist_mode`` falls at 24 phases, half a ``clk`` cycle apart, from two
       cycles before the commit reaches the core to ten after. Each commit is
       accepted within the bound and written once. Then a core reset at 14
       phases from four and a half cycles before the lock ends to two after.
       A word written before the reset leaves ``REF_ADDR`` cleared by it, and
       one held through it is written after it at its address. The sweep
       must see both. The last occasion needs every one of these words.
   * - reset_overlap
     - Both resets with a word held, the core reset rising 12 ns to 20 ns
       after the ring reset falls, in steps of 100 ps. The word must be kept
       with its address or dropped with ``REF_ADDR`` cleared, and the sweep
       must see both.

``reference_write`` (seed 5) is rewritten for the new behaviour. A commit
one symbol into the first occasion of case ``reference_swap`` has its first
request refused, its repeat accepted within the bound, and ``REF_ADDR``
reads 0 while the word is held. The second word's commit then waits until
no earlier than the occasion's last multiply. The rest of the new reference
follows, the first report equals the model with the old reference and the
second occasion, now run too, the model with the new one.

Every wrong word that a test places is the inverse of the reference word,
so a word written early, late, twice or at another address changes a
report. ``tests/broken/word_at_take.patch`` shows that one wrong word is
enough.

Acceptance bound
~~~~~~~~~~~~~~~~

A core request must be accepted by its third copy. The request reaches the
core through a two-flop synchronizer and is acknowledged within about four
``clk`` cycles, well inside one ring cycle. The acknowledge crosses back in
two ``ring_clk`` cycles and sets the node's complete flag one cycle later, so
the copy that the driver sends four ring cycles after the first is accepted.
The third copy allows for a synchronizer that resolves a cycle late.

Pending checker
~~~~~~~~~~~~~~~

``tb/srs_tb_pending.sv`` watches the ring in every run. It follows
``REF_ADDR`` through the accepted ``REF_ADDR`` writes and commits and
through the resets, and takes each accepted commit as a held word. A
``REF_ADDR`` read that still returns a held word's address shows the word
unwritten, and the assertion ``pending_shown`` then fails if any ``STATUS``
read taken since the commit's acceptance showed ``REF_PENDING`` clear. A read
of any other address, a later commit or a ``REF_ADDR`` write ends the held
word, and both resets together drop it. Where a test holds a word with the
bench's task ``hold_word``, it sends a ``STATUS`` read in the ring cycle
after the commit's acceptance and reads ``REF_ADDR`` right after, so that
read is judged.

On ``tests/broken/pending_early.patch``, whose ``STATUS`` bit falls with the
commit's acknowledge, ``commit_open_bist`` fails with::

   pending_shown: STATUS read at 4819.2 ns showed REF_PENDING clear, but the
   word committed at 4809.2 ns for address 1ff was still held at 4899.2 ns

Fault 13 (``REF_PENDING`` read as 0 at the ports) now fails
``reference_write`` on the same assertion.

Broken copies
~~~~~~~~~~~~~

``make bench-broken`` builds these, and each fails first at the check
named here:

======================== ====================================================== ================ ================================
Copy                     Fault                                                  Run              Check that fails
======================== ====================================================== ================ ================================
pending_early            ``STATUS.REF_PENDING`` falls with the acknowledge      commit_open_bist ``pending_shown``
word_at_take             the held word reloaded at every request, as in 1.1     commit_open_bist report against the model
address_write_passes     a ``REF_ADDR`` write passes a held word                held_requests    the write accepted while it
                                                                                                 should wait
address_reset            the core reset clears ``REF_ADDR`` under a held word   held_resets      ``REF_ADDR`` in the first cycles
                                                                                                 after the reset
address_kept             both resets drop the word but keep ``REF_ADDR``        reset_overlap    ``REF_ADDR`` after a dropped word
======================== ====================================================== ================ ================================

The last puts back the expression of an earlier draft of the release 1.2
RTL, in which the core reset cleared ``REF_ADDR`` only where no word was
held. ``reset_overlap`` found that fault on it. Where the two resets overlap at
the registers for exactly one cycle, that cycle clears ``ref_pending`` but
not the address, so the word is dropped and ``REF_ADDR`` keeps its address
(``STATUS`` 0000 and ``REF_ADDR`` 1f3 with the core reset rising 15.2 ns
after the ring reset fell, seed 12). The released RTL clears the address
whenever the ring reset is low too.

Closed register path
~~~~~~~~~~~~~~~~~~~~

``register_closed_ring_cycles`` is the longest time, in ``ring_clk`` cycles,
from the first copy of a request of ``commit_open`` to the copy that was
accepted. The figures come from release 1.2's run of its targets ``make
eco-bench`` (release 1.2) and ``make eco-bench-old`` (release 1.1), seed 12,
which ``make bench`` and ``make bench-old`` have since replaced:

========== =============================== ========== =================================================
RTL        ``register_closed_ring_cycles`` Time       Longest request
========== =============================== ========== =================================================
1.1        19,676                          196.8 us   ``REF_COMMIT``, accepted at copy 4,920
1.2        4                               40 ns      every core request, accepted at its second copy
========== =============================== ========== =================================================

In 1.2 the path still closes while a second commit or a ``REF_ADDR`` write
waits for a held word, as ``held_requests`` shows. ``commit_open`` sends one
commit, as the failing case does.

Results of the release 1.2 bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These results are release 1.2's run, made before the release was folded
into ``rtl/`` and ``tb/``, with that release's targets and folders under
``build/eco/``. ``make eco-bench`` passed all 51 of its runs and
error-injection cases on the patched RTL, and ``make eco-bench-old`` and
``make eco-bench-broken`` passed, on a build machine with other jobs
running. Each new test was also
run alone on the RTL of release 1.1, from the build that ``make
eco-bench-old`` leaves in ``build/eco/old/``:

================== =========== ===================================== ==================================
Run                Seed        Release 1.2 (patched RTL)             Release 1.1
================== =========== ===================================== ==================================
workload to comb   1 to 11     pass, 61.6 s together                 not run again
reference_write    5           pass, 3.9 s                           fails, the commit refused 3 times
commit_open        12          pass                                  fails, the commit accepted at copy
                                                                     4,920
commit_open_bist   12          pass                                  fails, the commit refused 3 times
held_requests      12          pass                                  fails, the commit refused 3 times
held_resets        12          pass                                  fails, the commit refused 3 times
lock_end           12          pass                                  fails in the core reset sweep, the
                                                                     commit refused 3 times
reset_overlap      12          pass                                  fails, the commit refused 3 times
new tests as one   12          pass, 14.5 s                          not run
================== =========== ===================================== ==================================

The sign-off of the patched top with these runs
(``signoff run signoff/srs_top_eco.toml --only lock,design,bench,coverage,mutants``)
passed those five checks:

======================= ====================================================================
Check                   Result
======================= ====================================================================
design                  14 of 14 items, 12 runs (at most 12), no reach inside the design
bench                   all 12 runs, 58 s together, ``register_closed_ring_cycles`` 4
coverage                lines 99.08 % (2,045 of 2,064), branches 98.53 % (1,006 of 1,021)
mutants                 26 of 30 caught over all modules, 18 of 20 in control logic
======================= ====================================================================

The six survivors are those of release 1.1 (see Mutants without a test). The
new draw has one mutant in ``srs_regs``, bit 0 of the index inverted in the
``REF_ADDR`` write decode, which the new tests catch. No line or branch of
``srs_regs`` is left uncovered. After that sign-off run, comments of the
bench and an unused counter of the pending checker were edited, and ``make
eco-bench`` passed again on the final patch.

These were not run: the new tests in the four-state simulator or on the
netlists (the sign-off's gate-level check), seeds other than 12, and a
commit at each phase of an occasion's last multiply. The lock's end is swept
only through ``mbist_mode``, because the last multiply is not seen at the
ports.

Release 1.5 bench
-----------------

Release 1.5 adds the ``REVISION`` register at index 0x002 and ``STATUS`` bit
7, ``REPORT_HELD`` (see "Release 1.5 plan: revision and held reports"). Its
bench change is kept as ``eco/tb.patch``, which ``make eco-src`` applies after
``eco/rtl.patch`` to the copy in ``build/eco/src/``. ``tb/`` stays the bench of
release 1.4. Two targets in ``eco/bench.mk`` run the patched bench:

=========================== ==================================================================
Target                      What it does
=========================== ==================================================================
``make eco-bench``          runs ``build/eco/src/tb/run_bench.sh`` on the patched RTL: the
                            twelve sign-off entries, the four-state run and every
                            error-injection case, with its output in ``build/eco/bench/``.
``make eco-bench-old``      copies release 1.4's ``rtl/`` and the patched bench to
                            ``build/eco/old/`` and runs each new test alone through
                            ``eco/expect_failure.sh``. It passes only if each run fails and
                            its first ``ERROR`` matches the named check.
=========================== ==================================================================

New tests
~~~~~~~~~

The sign-off list stays at twelve entries, so each new test runs after the
test of an existing entry. The earlier test draws the same random numbers as
before, so its stimulus does not change.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Test
     - What it checks
   * - revision
     - Entry ``+test=mbist,revision +seed=2``. ``REVISION`` reads 0001. With
       no transfer open, two writes and two reads of it are each accepted at
       their first copy, and the reads after a write still return 0001. A
       ``TAG`` read then opens a core transfer, and a ``REVISION`` read and
       write sent behind it are refused while an ``ID`` and a ``STATUS`` read
       pass. Once the ``TAG`` read is accepted with the value written, a
       ``REVISION`` read is accepted at its first copy again.
   * - report_held
     - Entry ``+test=backpressure,report_held +seed=9``. Three occasions of
       case ``short`` with ``rpt_tready`` low, with ``STATUS`` read on every
       ring edge from each ``ARM`` until 60 reads after ``BUSY`` falls.
       Before the first report, ``REPORT_HELD`` must read 0. From the bound
       below it must read 1, and it must stay 1 through the second occasion
       (two reports held) and the third (dropped, with ``OVERFLOW`` set and
       ``DROP_COUNT`` 1). The consumer then takes the three beats of one
       report, with ``STATUS`` read on every edge, and ``REPORT_HELD`` must
       stay 1. It takes the last report in the same way, and ``REPORT_HELD``
       must read 0 from its bound. Both reports equal the model, and the
       dropped one never follows.
   * - report_held_resets
     - Entry ``+test=resets,report_held_resets +seed=6``. One occasion of
       case ``short`` with its report held. A ring reset alone falls in ring
       traffic, and ``STATUS`` is read on every ring edge across its release.
       Every accepted read, the first included, must show ``REPORT_HELD`` 1,
       and ``REVISION`` still reads 0001. A core reset alone then falls in
       traffic with the report still held, and every accepted read across
       its release must show ``REPORT_HELD`` 0 and ``CORE_RESET`` 0. After
       either reset the first read must be accepted within the bound of
       ``probe_release``, and after the core reset every register reads its
       reset value.

Bounds of REPORT_HELD
~~~~~~~~~~~~~~~~~~~~~

The ports do not show when a report is queued, so the bench takes the
``clk`` edge at which ``rpt_tvalid`` rises as the latest time at which the
first report is held. A read driven on ``ring_in`` is taken by the node one
``ring_clk`` cycle later and leaves two cycles later, and its reply may take
``STATUS`` in either of those cycles. A read driven at or after the bound
therefore sees the synchronizer's new value, whichever cycle the node uses.

============================== ================================================================
Rule                           Bound applied by the bench
============================== ================================================================
Rise                           every ``STATUS`` read driven at or after the edge at which
                               ``rpt_tvalid`` rose, plus one ``clk`` cycle and two ``ring_clk``
                               cycles, reads 1
Held                           every read driven up to one ``ring_clk`` cycle before the count
                               may fall reads 1: the edge that takes the last beat plus one
                               ``clk`` cycle, or the first ``clk`` edge of a core reset less one
Fall                           with nothing else held, every read driven at or after the edge
                               that takes the last beat, plus two ``clk`` cycles and two
                               ``ring_clk`` cycles, reads 0
Before the first report        a read followed by one that still shows ``BUSY`` reads 0
After a ring reset alone       every accepted read, the first included, reads 1 while the
                               report is held
After a core reset alone       every accepted read, the first included, reads 0
============================== ================================================================

The interface counts a report as held "until the cycle after" the take of its
last beat, which can be read as including that cycle. The fall bound allows
for that reading with one ``clk`` cycle for the count and one for the
register. ``BUSY`` and ``REPORT_HELD`` cross in two synchronizers, which may
resolve a ring cycle apart, hence the rule before the first report.

The checker ``held_shown`` in ``tb/srs_tb.sv`` applies the rise and held
rules to every accepted ``STATUS`` read in every run, from the design's own
report ports (before the port faults). It judges each read one ring edge
after the read returns, so that a test's own check of the same read fails
first. The tests apply the other rules.

Changed expectations
~~~~~~~~~~~~~~~~~~~~

Two checks of the release 1.4 bench expect values that release 1.5 changes:

========================================= ================================ ======================================
Check                                     Release 1.4                      Release 1.5
========================================= ================================ ======================================
``read_status``, ``commit_with_status``   ``STATUS`` bits 15:7 read zero   bits 15:8 read zero, and bit 7 is
                                                                           ``REPORT_HELD``
``check_register_masks`` (every start)    index 0x002 reads 0000 as an     index 0x003 is read as the unlisted
                                          unlisted index                   index, and 0x002 (``REVISION``, 0001)
                                                                           is checked by ``revision``
========================================= ================================ ======================================

The ``REVISION`` check moves out of the start-up so that on release 1.4 each
new test reaches its own check. The comparisons of the whole ``STATUS`` value
(``check_reset_values`` and the checks after the core resets of ``resets`` and
``held_resets``) keep their values, because each is made after a core reset
or with no report held, where the interface gives ``REPORT_HELD`` low. The
runs of ``resets`` and ``backpressure`` hold reports with the consumer
stalled, so they need the new mask. On the patched RTL the release 1.4 bench
stops at start-up in every run (``unlisted index: index 002 reads 0001,
expected 0000``, seen in ``backpressure`` with seed 9). The monitor gains the ready mode ``READY_BEATS``, which takes a given
number of beats and then holds ``rpt_tready`` low.

Error injection
~~~~~~~~~~~~~~~

``tb/run_bench.sh`` of the patched bench adds four port faults:

===== =========================================================== ==================== ===============================
Fault What is corrupted                                           Run                  Check that fails
===== =========================================================== ==================== ===============================
28    ``REPORT_HELD`` set in every ``STATUS`` read once a report  report_held          the fall bound
      has been taken
29    ``REPORT_HELD`` cleared in ``STATUS`` reads for 30 ring     report_held_resets   the first read after the ring
      cycles after a ring reset                                                        reset
30    ``ACCEPT`` set on every request to index 0x002              revision             ``REVISION`` read refused
                                                                                       behind an open transfer
31    ``REPORT_HELD`` set in every ``STATUS`` read once a report  report_held          the rule before the first
      beat has been offered                                                            report
===== =========================================================== ==================== ===============================

Release 1.4 itself stands for ``REPORT_HELD`` stuck at 0 and ``REVISION`` at
zero, which ``make eco-bench-old`` shows.

Results of the release 1.5 bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-src`` and then ``make eco-bench`` passed all 55 runs and cases on
the patched RTL: the twelve entries, the four-state run of ``reset_cdc``, the
31 error-injection cases with faults 28 to 31 among them, and the broken and
swapped cases. The machine had other jobs running, so the times are high:

==================================================== ======== ========
Run                                                  Result   Time (s)
==================================================== ======== ========
workload, seed 1                                     pass     4.0
mbist,revision, seed 2                               pass     2.8
image, seed 3                                        pass     8.5
long_prefix, seed 4                                  pass     7.0
reference_write, seed 5                              pass     5.0
resets,report_held_resets, seed 6                    pass     7.3
reset_cdc, seed 7                                    pass     0.9
settings, seed 8                                     pass     5.1
backpressure,report_held, seed 9                     pass     13.7
late, seed 10                                        pass     9.2
comb, seed 11                                        pass     5.3
the six tests of release 1.2, seed 12                pass     16.9
All runs                                                      85.6
==================================================== ======== ========

The figures equal those of release 1.4: ``search_cycles`` at most 36,272,
``report_latency_cycles`` at most 115,220, ``mbist_cycles`` 5,177 and
``register_closed_ring_cycles`` 4. In ``report_held`` the first read that
showed ``REPORT_HELD`` high was driven 6.4 ns after ``rpt_tvalid`` rose
(bound 20.9 ns), and the first that showed it low 6.7 ns after the last beat
was taken (bound 21.8 ns). The checker judged 27,448 reads in that run.

Run alone and joined, on the same build one after the other, the new tests
cost little beside their entries:

================== ============= ============================
Entry              Test alone    With the new test
================== ============= ============================
mbist              2.35 s        2.37 s (``revision``)
resets             5.47 s        7.02 s (``report_held_resets``)
backpressure       8.68 s        13.25 s (``report_held``)
================== ============= ============================

The sign-off asks for all runs together under 40 seconds, and this bench does
not meet that. The entries of release 1.4 alone took about 66 s on this
machine, and the new tests add about 6 s. ``signoff run
signoff/srs_top_eco.toml --only design,bench`` passed both checks (14 of 14
design items, 16 of 16 bench items) and noted that the runs took 107 s in
all.

``make eco-bench-old`` passed. On release 1.4's RTL each new test failed
first at its named check:

=================== ====== ======================================================================
Test                Seed   First failure on release 1.4
=================== ====== ======================================================================
revision            2      ``REVISION: index 002 reads 0000, expected 0001``
report_held         9      ``held_shown``, the read driven 25.4 ns after ``rpt_tvalid`` was seen
                           high reads ``REPORT_HELD`` 0
report_held_resets  6      ``held_shown``, the read driven 21.7 ns after ``rpt_tvalid`` was seen
                           high reads ``REPORT_HELD`` 0
=================== ====== ======================================================================

The three new tests also passed alone in the four-state simulator with the
seeds of their entries.

Sign-off's gate-level check then ran every entry, the new tests included,
on the synthesized patched netlist and on the ECO's final netlist, from
three random starts and from all ones, and passed 24 of 24 (run E2).

These were not run: seeds other than
those of the entries and seed 1 of the faults, both resets together with a
report held, and a ``STATUS`` read in the first accepted cycle after power-up
(the start-up reads ``ID`` there and ``STATUS`` later). Power-up from
unknown values of the three new flops is seen only by the gate-level check,
which starts from random values and from all ones.

Release 1.6 bench
-----------------

Release 1.6 folds release 1.5's change into the RTL, and the locked
testbench is release 1.5's: ``tb/`` holds it as the ECO's bench patch left
it, and ``tb/pending`` is empty. ``make bench`` passes all 55 runs on the
folded RTL (the twelve entries, the error-injection and four-state runs),
and sign-off's bench check passes at both levels (runs P14 and T17). The
bench still runs ``clk`` at 0.904 ns, which the design files give as the
bench's clock (0.9042 ns) beside the 0.8138 ns timing target.

The bench does not see two changes of the folded ``held`` register: a
register without its reset, which clears one ``clk`` edge after the queue as
release 1.5's spare flop did, and one that leaves out the last beat's hold.
A unit bench of the report queue (``tests/mutants/fold/tb_held.sv``) checks
both against the interface, and ``make mutant-tests-fold`` runs ten mutants
of the folded lines: seven fail the locked bench, two fail the unit bench,
and one (the order of the ``REVISION`` and pending cases of the read
multiplexer) is proved to act as the original, since the node accepts no
``REVISION`` read while a transfer is open.

Tests of the release 1.6 mends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three faults of release 1.6's first base layers each have a test that
failed on the RTL before its mend and passes after it.

================================ ============================================ ==========================
Test                             Rule                                         Before the mend
================================ ============================================ ==========================
``tb_ring``, three masters       a core request in the ring cycle after a     the read opened nothing
(``tests/unit/spine``)           close opens the transfer, and the next       at n+1 and the ``TAG``
                                 request is refused until its repeat is       write opened at n+2
                                 accepted; no request lost or done twice
``tests/reset/run.sh``           a core reset in the multiply step of block   the FFT's reference check
                                 0 or block 1 (16 points, 6,300 to 7,000      fired about 5 ``clk``
                                 cycles after the search's mark) fires no     cycles after ``rst_n`` fell
                                 assertion, and the next occasion reports
                                 as the model
``EchoesAndCopies``              one clean path beyond lag 1,023 whose        the echo, a replica or the
(``model/test_model.py``)        block-0 echo or copy crosses first is        copy's image was reported
                                 reported at its delay                        (for example 513 for 1,537)
``tb_resolve`` vectors           the resolver equals the model on 35 whole    126 cases differed in
                                 searches of those shapes besides the random  delay
                                 and fallback cases, with the new read count
``tb_rules``                     the bench package's copy of the rules        the old package differed
                                 equals the model on 637 occasions            on 219
================================ ============================================ ==========================

``tests/reset/run.sh`` runs ``srs_top`` with the locked bench's ring driver,
sample source and report monitor, in Verilator and in the four-state
simulator, and fails on any failed assertion in the log. None of the
partition's other assertions fired at any of the 16 reset points. The
prefix-echo test keeps three cases at noise 500 as an expected failure: a
sidelobe of the path crosses as a second run and is reported (the
specification's section What the rules cannot tell apart).

Tests of the two-path copy rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The copy rule moves a path chosen by its image only to its own copy or its
image's copy (lag L + C or L + C - D1), the second run's peak is judged
with the copy rule on, and with one symbol a move also needs the kept path
to be no more than the moved result's prefix echo (specification, section
Judging a candidate). These tests check all three on two-path occasions
built as ``model/multipath_sweep.py`` builds them (72-sample prefixes, 8
cells a side, guard 3, scale 0x80, power shift 26).

========================= =============================================== ========================
Test                      Check                                           Result
========================= =============================================== ========================
``MultipathCopies``       a later path at 1,356 or 1,425 and an earlier   5 tests, 13 seeds, pass
(``model/test_model.py``) one 3 or 5 dB weaker, three symbols: the
                          earlier path's delay; a comb-8 block-0 path at
                          225, 168 or 158 with a later path in its class,
                          one symbol: the block-0 path; candidate and
                          second peak as the case describes
``OneSymbolCopyLag``      one symbol, a block-0 path 4 to 6 dB weaker     6 tests, 21 cases, pass;
(``model/test_model.py``) than a later path at its copy lag (298 and      all 21 fail on the
                          1,394 or 1,322, 193 and 1,217, comb 2 with 272  previous rules' model
                          and 1,368, comb 4 with 305 and 1,401, comb 8    (545f108), which reports
                          with 327 and 1,423): the block-0 path's delay   the later path
                          and lag; candidate, second peak and the path
                          taken before the copy rule as the case
                          describes
``EchoesAndCopies``       a one-symbol echo whose lag the rules judge as  pass on both models
(``model/test_model.py``) the image of a lag 72 later (delays 1,750 and   (a guard, not a mend);
                          1,875) is still moved to its path               fails with the echo test
                                                                          held false
``tb_resolve`` vectors    the resolver equals the model, read count       868 of 868 (two blocks),
                          included, on 38 two-path searches besides the   776 of 776 (one block)
                          other searches and the random cases; the echo
                          test keeps a path in 30 rounds and lets the
                          move stand in 30
``tb_rules``              the bench package's copy of the rules equals    903 of 903 occasions in
                          the model on 141 case folders, 38 of them the   Verilator and in the
                          two-path searches                               four-state simulator
``echo_kept_298``         the whole design (``tb_edge``), one symbol, 298 reports 298 at lag 298;
(``tests/mutants/top``)   at -5 dB and 1,394: the copy rule judges lag    the resolver of 545f108
                          1,322, the copy lag of 298, and the echo test   reports 1,394 at 1,322
                          alone keeps 298
========================= =============================================== ========================

At commit 0897751 the model tests were run with ``python3 model/test_model.py`` (73 tests, 70
passed, 3 expected failures), and the benches with
``tests/unit/spine/run.sh`` at seed 1 (39 of 39) and, for the resolver and
rules parts, at seed 2 (868 of 868, 903 of 903). The resolver of 545f108
fails 29 of the 868 vectors of seed 1, 14 of them the new searches (for
example 309 and 1,405 reported as 1,405 at lag 1,333 with five reads for
three), and the package of 545f108 differs from the model in 99 of the 126
occasions of the 18 new case folders. The vectors take the read count of
the specification's section The second run: a round reads the members, then
block 1 where the copy rule applies, then the members of the lag it moves
to. Where the first candidate's copy rule applies and a second round runs,
that round needs one read less, because its members were judged in the
first copy rule's read. Of the 868 cases, 5, 169, 373, 209, 67 and 45 take
0 to 5 reads after the CFAR's. The copy rule judges a later lag for 137
first candidates, and the copy or echo test keeps the path in 43 of them;
it judges one for 101 of the 342 second rounds.

A block-0 path of -6 dB at 329 with a later path at 1,681, over two
symbols, is not among the model tests. It is reported at its replica 457
for every seed from 1 to 120, a limit that the specification lists, and two
of its searches stay in the vectors.

Tests of the one-symbol sidelobe test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With one symbol and a strong clean path beyond lag 1,023, a sidelobe of
that path's part in block 0 can cross as the second run. The echo test alone
kept it in block 0 and it was reported about 1,000 samples early. The second
peak's move now also stands where its two lags hold at most 128 times such a
sidelobe (specification, section Judging a candidate). These tests failed
on the rules of 0897751, which had the echo test alone, and pass now.

========================= =============================================== ========================
Test                      Check                                           Result
========================= =============================================== ========================
``OneSymbolSidelobe``     five one-symbol clean paths at noise 500 (1,209 5 cases pass; the rules
(``model/test_model.py``) and 1,320 from ``run_clean_path``, 1,490, 1,398 of 0897751 report 386,
                          and 1,492 on 1,020 subcarriers at power shift   816, 572, 711 and 749
                          26): candidate, second peak, block-1 path and
                          the lag the echo test alone keeps, then the
                          path's delay
``tb_resolve`` vectors    ten such searches, and hand-shaped profiles     889 of 889 (two blocks),
                          that put the test's two sides 112 and 113 apart 776 of 776 (one block);
                          in log code, with either block-1 base, with a   with the first ten, the
                          first path past the profile's end (x1 of zero), resolver of 0897751 failed
                          a stale first path from the search before, and  11 of 878; the resolver of
                          three moves into block 0                        c814790 fails the three
                                                                          moves into block 0
``tb_rules``              the bench package's copy of the rules equals    973 of 973 occasions;
                          the model on 151 case folders                   the package of 0897751
                                                                          differs on 29
``sidelobe_moved_1398``   the whole design (``tb_edge``), one path at     reports 1,398 at lag
(``tests/mutants/top``)   1,398, noise 500: the second run at 639 moves   1,326; the resolver of
                          by the sidelobe test alone                      0897751 reports 711
========================= =============================================== ========================

The model tests were run with ``python3 model/test_model.py`` (79 tests, 76
passed, 3 expected failures) and the spine benches with
``tests/unit/spine/run.sh`` at seed 1 (39 of 39). One vector, a clean path
at delay 1,400 (seed 6,092), reports 1,356, where the moved sidelobe lands
on a block-1 sidelobe before the path; the specification lists it.

Eleven hand-made mutants of the test's terms are kept in
``tests/unit/spine/probe_mutants`` with a script that plays the vectors on
each (not in CI). The vectors kill ten: the margin 64, 96, 111, 113, 128 or
144 in place of 112, the first path's block lag counted from lag 1,024
whatever the prefix, the 72 left out of L - u1 + 72, and the test without
its x1 condition, alone and together with the round condition. The
eleventh, the test without its second-round condition, gives the same
outputs for every input: in a first round the first path's value is zero
until the round's end, so the x1 condition holds the test false (argued
from the RTL in the folder's README, not proved by a tool). A stale path
from the search before reaches the test once both conditions are gone, and
the vectors catch that.

``tb_spine`` reads ``STATUS`` after occasion 0, where ``REF_PENDING`` must
be low, and after the last occasion, where ``BUSY`` and ``REF_PENDING`` must
be low and ``ARM_REFUSED`` high. ``BUSY`` falls when the report is queued, a
few ``clk`` cycles before its last beat is taken, and crosses to
``ring_clk`` in a two-flop synchronizer. Before each of the two reads the
bench waits one ``clk`` cycle and three ``ring_clk`` cycles from the take of
the last beat, so the read reaches the ring node no earlier than the
interface needs for the change to show. A copy of the spine whose ``BUSY``
reaches the synchronizer 64 ``clk`` cycles late fails the check, and so does
one that keeps ``REF_PENDING`` set.

Set ``SPINE_SEED`` to run the spine benches with another seed. They gave:

==== ============ ===========================================================
Seed Runs passed  Runs failed
==== ============ ===========================================================
1    39 of 39
2    39 of 39
3    38 of 39     ``report_skid_unused``, whose broken copy stops first in
                  ``beat_rate`` and not in ``scoreboard`` as the script
                  expects
==== ============ ===========================================================

The seed 3 miss is open.

The top's mutation check of run G10 (run T24) drew from the resolver with
the one-symbol echo and sidelobe tests. It caught 26 of 30 and 16 of 20
and left 3, 18, 26, 30, 90, 96, 104 and 110 alive, the same changes as the
draw of run G9 (run T22), at the lines where they stand now. Its mutant 7,
in the logarithm behind the sidelobe test's right side, was proved
equivalent by sign-off. Mutant 96, numbered 95 in the draw of
runs T20 and T21, holds the copy check's first term of ``is_copy`` at 1,
so every move of the copy rule stands unless the echo test refuses it.
``tb_edge`` kills it in ``report_equal`` with the case
``copy_refused_308`` (two comb-8 symbols, a path at 308 at -4 dB and one
at 1,660, noise of 1,000), where only the copy check refuses the move to
lag 1,588 and the mutant reports 1,660. With one symbol the echo test
refuses the move of ``copy_refused_225`` as well, so that case no longer
tells the mutant apart. The cases are written by
``tests/mutants/top/gen_copy_cases.py``, which stops unless each case's own
test (copy, echo or both) refuses its move, and are checked against it by
``make cases-check``. Mutant 110 writes the 1,040 copy's strongest lag in
the cycles outside its sets, so where that copy wins alone the resolver
judges a stale lag. The resolver's unit bench kills it on 14 of its 889
vectors at seed 1, among them case 2 (two symbols, a path at delay 1,196
with the slot's long prefix inside the occasion, reported at the candidate
84). Mutant 104 forms ``s1_c`` in every cycle.
``tests/mutants/top/prove_image_select.sh`` proves by induction that both
resolvers give the same ``read_request``, ``done``, ``edge_delay``,
``report_lag`` and ``report_value`` in every cycle from the reset, given
that the profile sum is zero whenever ``sum_valid`` is low (proved on
``srs_prof_sum`` in every run) and that no lag arrives in ``PLACE_BLOCK``,
``PLACE_CLASSES``, ``MEMBER_REQUEST`` or ``COPY_REQUEST`` (read from the
scheduler, the CFAR and the resolver, not proved). The step fails without
either assumption. ``make mutant-tests-top`` gives 9 passed and 0 failed
(mutant 110 in Verilator only).

``make bench`` passes 55 of 55 runs with the resolver of run G10 and the
bench package's rules following the sidelobe test. The largest ``search_cycles`` is 38,351 (``repeats_late`` in
``late``, six profile reads, limit 39,456), and the workload's is
32,152.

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
     - The prefix dropping stays. The leading-edge rules judge the image
       against its path (see S3).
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
     - sign-off timing of ``srs_top`` in ``func`` and ``mbist`` (whole
       run T12, SIGNOFF PASS, +22.5 ps at SS) and flat timing of both
       levels (the own checks of the release run)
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
     - fast-corner hold in sign-off: +10.0 ps at the partition (run P11)
       and +10.9 ps at the top (run T12), both SIGNOFF PASS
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
     - The spine compares the chosen block-0 path with the lags 1,024 and
       1,040 later, images included and noise taken out, and reports the
       block-1 path where it holds as much (specification, Leading edge).
     - model tests ``test_copy_with_two_to_four_repeats`` and
       ``test_paths_in_both_blocks``, bench ``late`` (case
       ``repeats_late``, delay 1,500 over three symbols) and ``long_prefix``
   * - S2
     - serious
     - A comb-4 SRS repeats every 256 samples, so a path at delay 300 also
       gives a stronger replica at lag 44, which is reported.
     - ``COMB`` gives the occasion's comb, and the candidate's replica
       classes are judged against the amplitudes that the comb gives each
       path and image.
     - model tests ``test_comb_one_path`` (combs 2, 4 and 8, delays 44 to
       1,000) and ``test_comb_two_paths``, bench ``comb`` (case ``comb4``).
       Two comb-8 paths with interleaved replicas stay a listed miss.
   * - S3
     - serious
     - A path at delay 600 gives a peak at 600 and a stronger image at 528,
       and 528 is reported.
     - Each candidate is judged as a path against its image 72 (88) lags
       earlier, and as the image of a path 72 (88) lags later, with the
       amplitude ratio of the specification. A path at 1,024 to 1,095 is
       reported from its image.
     - model tests ``test_image`` (delays 73 to 1,095) and
       ``test_image_after_long_prefix``, bench ``image`` (cases
       ``single_d584``, ``single_d900`` and ``image_1050``)
   * - S4
     - minor
     - Zeroed lags 1,024 to 1,039 of a one-symbol occasion before a long
       prefix halve the CFAR noise estimate beside them and raise the false
       alarm rate there.
     - The CFAR leaves the 16 lags out of its cells and divides by the cells
       used, and the report's n follows.
     - model test ``GapFalseAlarms`` (200 trials, rates within twice the
       design rate of each lag's cells), unit bench ``cfar`` and bench
       ``late`` (case ``gap``)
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

Review of the leading-edge rules
--------------------------------

The rules for S1 to S4 were reviewed before their RTL was merged, by a
reader who had only the requirements, the specification and the model and
ran cases through the model. The rules were then changed where a fault held.
Counts are passes over seeds in the review's runs, with the rules as
reviewed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - L1
     - serious
     - Paths at 40 and 112 (72 apart): the fallback took the stronger
       member of class B and moved the edge to 112 with nothing judged
       there.
     - The fallback takes class A's strongest member only, and moves it by
       D only where the lag D later has no lag of its own, cannot be judged
       or fits its image within a factor of four.
     - model test ``test_review_cases``
   * - L2
     - serious
     - A later path's image or copy led the profile and the earlier path
       between them was never judged: paths at 300 and 1,300 over two
       symbols reported 1,300 (0 of 54 such cases).
     - The CFAR keeps the second run's peak, which is judged too where the
       first path lies beyond it, and the earlier path is reported.
     - model test ``test_review_cases``, bench case ``two_paths``
   * - L3
     - serious
     - With repeats, a path at 2,000 to 2,119 was reported from its block-0
       copy (about half of the cases).
     - The copy rule compares the classes of the reported lag and of its
       image in both blocks, without the noise, so a path at 2,080 over two
       symbols is reported at its delay although the copy's own lag is too
       weak to judge.
     - model test ``test_repeats_beyond_delay_two_thousand``
   * - L4
     - serious
     - The copy rule compared two lags that held only noise (delay 1,000
       over two symbols reported 2,096).
     - The copy rule sums each lag's excess over the mean noise, so lags
       that hold only noise add little, and a judged path moves only to
       its own copy or its image's.
     - model test ``test_review_cases``
   * - L5
     - serious
     - An image lag judged against noise beat the true path (delay 350
       reported 278, 3 of 660 single paths).
     - A member is judged only with its image four mean noise cells clear
       and its own lag at twice the mean noise.
     - model test ``test_review_cases``
   * - L6
     - minor
     - The edge could exceed 2,119 when a block-1 member moved by D.
     - A path is never moved past block lag 1,023 in block 1.
     - unit bench ``resolve`` (random profiles)
   * - L7
     - serious
     - Comb 8, one symbol: the replica before the path was reported in 11
       of 48 cases.
     - None. The replica's image ratio lies within a factor of 1.2 to 1.7
       of the path's, and noise decides. Listed in the specification.
     - model test ``test_comb_one_path`` (fixed seeds)
   * - L8
     - serious
     - Comb 2 sequences: sidelobes of the truncated correlations near
       -13 dB cross the CFAR threshold and become the candidate (134 of 144
       cases pass).
     - None in the rules, which judge the candidate that the CFAR gives.
       Listed in the specification.
     - none
   * - L9
     - serious
     - At a high SNR the sidelobes of a strong path cross the local-mean
       threshold (16 of 24 noise-free cases pass).
     - None. A threshold relative to the strongest lag would change the
       required CFAR. Listed in the specification.
     - none
   * - L10
     - minor
     - A weaker path within W + G lags of a stronger one is masked.
     - None, a property of cell-averaging CFAR. Listed.
     - none
   * - L11
     - minor
     - The model tests of the old known misses passed unexpectedly.
     - Replaced by the leading-edge tests.
     - model tests
   * - L12
     - minor
     - The specification's table, the image's crossover delay, lg() for
       small values, the missing-image code, the offset rule for mixed
       prefixes and the product widths were stated loosely.
     - Corrected in the specification.
     - review of the text only
   * - L13
     - minor
     - Occasions with a long prefix after only some searched symbols split
       the images between 72 and 88 lags (not run in the review, found
       with the model afterwards: delay 600 over two symbols reports 584).
     - None. The rules take the offset of 72. Listed in the specification.
     - model test ``test_image_with_a_long_prefix_inside_the_occasion``
       (listed miss)

Release 1.2 review
------------------

The plan of the release 1.2 change (the release 1.2 plan document) was
reviewed before the RTL change was written, by a reader who had only the
requirements, the interface document of release 1.1 and the plan. The
failing cases were traced by hand through those documents. Where a case
rests on an assumption about the design that does not hold, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - E1
     - serious
     - The plan deferred to the interface document, which still gave the
       1.1 behaviour in six places (commit acceptance, ``REF_PENDING``,
       refused accesses, ``REF_ADDR`` after a core reset, the table of
       requests that meet, resets). A bench built from it fails on 1.2, and
       software that reloads from ``REF_ADDR`` zero after a core reset
       writes the reference rotated by the held word's address plus one.
     - The interface document was changed in the same release and gives the
       1.2 behaviour, with a section on what 1.1 did and the advice to write
       ``REF_ADDR`` after any reset. The plan now names the 1.2 interface.
     - bench ``commit_open`` and ``held_resets`` (built from the 1.2
       interface), ``commit_open`` on the 1.1 register file
       (``make bench-old``)
   * - E2
     - serious
     - A commit that the core carried out but the ring never accepted,
       because a reset came between, is written; software that sends it
       again writes it a second time at the next address.
     - The interface tells you to resend a word after any reset in the order
       ``REF_ADDR``, ``REF_DATA0`` to ``REF_DATA7``, ``REF_COMMIT``; the
       ``REF_ADDR`` write waits for a held word, so the word lands once at
       its address. The same race existed in 1.1 for a ring reset.
     - bench ``held_resets`` (a reset in each cycle of a locked commit, then
       the word sent again ``REF_ADDR`` first)
   * - E3
     - serious
     - A reset asserted in mid-cycle clears the write pulse and the store's
       write register but not ``ref_pending``, so a word is lost or written
       twice.
     - None needed: the core registers and the reference store take the
       synchronous core reset (``unit_rst_n``) and the synchronized ring
       reset, so the write, the clear of ``ref_pending`` and the advance of
       ``REF_ADDR`` are decided by one value of the reset on one edge. The
       ring node's transfer copy of the word is not cleared by a ring reset,
       so a waiting commit carried out during one takes the word sent.
     - bench ``lock_end`` (a core reset at 14 phases around the held word's
       write), ``held_resets``
   * - E4
     - moderate
     - A second commit, or a ``REF_ADDR`` write, while a word is held keeps
       the register path closed until the lock ends, as in 1.1.
     - Kept by design: only one word is held. The interface tells you to
       wait for ``REF_PENDING`` low before the next commit, and that a
       reference load otherwise goes after the occasion's last multiply.
     - bench ``held_requests`` (a second commit and a ``REF_ADDR`` write
       wait, in order)
   * - E5
     - moderate
     - The order of the write pulse, the clear of ``ref_pending`` and the
       advance of ``REF_ADDR`` was not stated; read one way the pulse lasts
       two cycles, read another ``ref_pending`` sticks.
     - The plan gives the logic: ``commit`` is ``ref_pending & ~commit &
       ~locked`` registered, and the clear and advance happen on the edge
       where the store takes the pulse. A waiting ``REF_ADDR`` write lands
       after the advance.
     - bench ``lock_end`` (a commit at each cycle offset around the lock's
       end), ``held_requests``
   * - E6
     - moderate
     - A held word is cleared only by both resets together, so a power-up
       without the two resets overlapping can leave ``ref_pending`` set, and
       the four-state run shows it unknown.
     - The interface asks for both resets low together at power-up. The
       clear is synchronous, from ``clk``-domain signals, so scan controls
       it like every other register. A one-cycle overlap of the two resets
       at the end of a core reset left ``REF_ADDR`` at the held word's
       address (found by the bench run ``reset_overlap``); the core reset
       now clears the address whenever the ring reset is low too.
     - bench ``reset_overlap`` (both resets overlapping by as little as one
       cycle), ``held_resets``; a power-up with the core reset alone
       (``tests/powerup``) fails: in four states ``ref_pending``,
       ``REF_ADDR`` and the partition gate enables stay unknown and the
       register path closes, and from random start states one of 100 writes
       the unreset ring registers' word to the reference store and leaves
       ``REF_ADDR`` at 0x1F8, so both resets must overlap at power-up, as
       the interface asks
   * - E7
     - moderate
     - A word held through a BIST run is written into a reference that
       March C- has overwritten, when the static ``mbist_mode`` falls.
     - The interface states that a BIST run overwrites the reference and that
       all 512 words must be written after it; a commit during BIST only
       keeps the register path open. ``mbist_mode`` is static, as in 1.1,
       whose waiting commit was also written when it fell.
     - bench ``commit_open_bist`` (the held word is written when
       ``mbist_mode`` falls, checked by a later occasion), ``lock_end``
       (``mbist_mode`` falling at 24 phases around the commit). A metastable
       write pulse on the asynchronous fall of ``mbist_mode`` cannot be shown
       in simulation and is listed in the verification document.
   * - E8
     - moderate
     - A ``STATUS`` read in the first ring cycles after a ring reset could
       show ``REF_PENDING`` low while a word is held, if the status
       synchronizers were reset.
     - None needed: the ring node's status synchronizers are not reset, so
       ``STATUS`` is current in the first cycle after a ring reset.
     - bench ``held_resets`` (a ``REF_ADDR`` read in every cycle from each
       reset's end)
   * - E9
     - minor
     - The ordering argument needs the two crossing paths to arrive close
       together, and an assertion on the flag that defines the held state
       cannot fail.
     - The crossings keep their 1.1 bounds in the top's constraints. The
       bench's checker holds ``STATUS.REF_PENDING`` as the ring reads it
       against the reference writes that it sees, and was seen to fail on a
       copy whose flag clears early.
     - the bench's ``pending_shown`` check in every run, seen to fail on the
       broken copy ``pending_early`` of ``make bench-broken``

Release 1.5 review
------------------

The plan of the release 1.5 change (the release 1.5 plan document) was
reviewed before the ECO's layout work, by a reader who had not written it
and had only the specification, the interface document as changed for 1.5
and the plan. The RTL patch had been drafted beside the plan and was not
held back for the review, which asked for document changes and no RTL
change. The reader traced the cases by hand through those documents.
The rows give each finding, the fix and what covers it now.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - G1
     - serious
     - The plan's table did not say which net gates the two new reply bits.
       Read as "a transfer is open", every ``REVISION`` read returns 0; read
       as the raw request, a read during a reset leaves with bit 7 or bit 0
       set and ``ACCEPT`` clear.
     - The plan names the release 1.4 nets. Both terms take the node's
       request decode, which holds ``VALID``, ``NODE``, ``ACCEPT`` clear and
       both resets ended, and ``WRITE`` clear; the ``REVISION`` term also
       takes ``pending``. The spare wiring check compares both reply bits
       with the patched RTL's netlist, and sign-off proves them equal.
     - ``make eco-edits`` (spare wiring check), sign-off equivalence of the
       ECO's netlist (run E2), bench ``revision`` and ``report_held``
   * - G2
     - serious
     - Whether 0x002 was a ring index in 1.4 was not stated; had it opened
       a transfer, the repeat would meet an open transfer and read 0.
     - The interface states that only 0x010 to 0x01A and 0x020 to 0x023
       open a transfer, in 1.4 as in 1.5. The ECO leaves the acceptance
       logic as it was.
     - bench ``revision`` (accepted at its first copy, and a later core
       read opens its own transfer)
   * - G3
     - moderate
     - The table listed 15 cells for the sixteen stated; a select inverter
       wired as a mux pair would leak the synchronizer's value into the
       decode; the 05 NOR2 lies 34 um from the ring node.
     - The table lists all sixteen, including the inverter of index bit 0.
       No select inverter drives its AO22 in the spare groups. The longest
       new or touched wire is 52 um (``_28010_``); the finish stage found no
       antenna violation.
     - ``make eco-edits`` (wire spans in its log), sign-off antenna, drc and
       routing checks (run E2)
   * - G4
     - serious
     - Three spare flops become clock sinks on a leaf that also clocks the
       report path, and clock leaves are often routed on upper layers.
     - The two leaves (``clknet_leaf_20_clk``, ``clknet_leaf_11_ring_clk``)
       were routed on M1 to M5 in 1.4 and are rerouted there. The frozen
       check holds the clock tree with only the three flops excepted, and
       sign-off times every mode at both corners.
     - sign-off frozen, slack and clocks checks (run E2), the project's
       flat timing and clock-pins checks
   * - G5
     - moderate
     - The loaded nets and their slack were not given; the held flop's D
       path is short, a hold risk if its clock comes late.
     - The loads are on the QN outputs of ``count[0]``, ``count[1]`` and
       ``tail_held`` (the plan names the nets). The worst paths through
       them keep +36.4, +66.0 and +110.4 ps setup after the ECO (+50.6,
       +80.5 and +124.8 ps in 1.4), and the new flop's D +28.8 ps hold.
       Sign-off's setup goal of +10 ps and positive hold cover every path.
     - sign-off slack check and the setup goal; the slack table of run E2
   * - G6
     - moderate
     - The spare flops keep spare names, so rules that select synchronizers
       by name miss them, and a gate simulation with timing checks could
       give X.
     - The sign-off configuration lists the crossing from ``spare_05_dff``
       to ``spare_21_dff`` with its reason, and the crossings check finds
       its structure. In the constraints the path from ``clk`` to
       ``ring_clk`` is bounded to one ``ring_clk`` period, as for the other
       status bits. Gate simulation here is without delays,
       so no timing check can give X.
     - sign-off crossings check (run E2)
   * - G7
     - moderate
     - A hold shorter than a ``ring_clk`` cycle may never be seen, and
       ``BUSY`` and ``REPORT_HELD`` cross in separate synchronizers.
     - The interface says both, and gives the bound from the count's change
       to the read reaching the node.
     - bench ``held_shown`` checker in every run
   * - G8
     - moderate
     - Cases missing from the bench plan: a ``REVISION`` write, a
       ``REVISION`` request behind an open transfer, a ``STATUS`` read on the
       fast path, power-up with unknown spare flops, reset cases that first
       see the bit high.
     - The bench adds the write, the request behind a transfer and the fast
       path, and each reset case first holds a report. Power-up with
       unknown flops is covered by sign-off's gate simulation, which starts
       every run from three random states and from all ones. Forwarding of
       other nodes' beats while the bit is high is not a separate case.
     - bench ``revision``, ``report_held_resets``; sign-off gatesim (run E2)
   * - G9
     - moderate
     - The wiring is checked by simulation alone before layout.
     - Sign-off proves the ECO's final netlist equal to the patched RTL's
       synthesized netlist register by register, the three spare flops
       included, and LVS compares the GDS with the database.
     - sign-off equiv and lvs checks (run E2)
   * - G10
     - moderate
     - The new flops are not scan flops, and ``ring_out[7]`` now captures a
       value from one of them, so release 1.4's test patterns may fail on
       good parts.
     - The scan chains are unchanged and the new logic has no scan access;
       the DFT notes say so. The project has no pattern generation, so new
       patterns for the ECO's netlist are left to the test engineering of
       the chip (listed in README.md).
     - scan shift check on the ECO's netlist (chains only)
   * - G11
     - minor
     - The node accepts requests for two to three ``ring_clk`` cycles after
       ``rst_n`` falls, so a ``STATUS`` read then can show the bit high for
       a queue already emptied; "at most 12" read as a limit.
     - The interface states the window and gives the reset's minimum as
       about 11.6 ``ring_clk`` cycles.
     - bench ``report_held_resets`` (every accepted read across the core
       reset's release)
   * - G12
     - minor
     - Software that compares whole ``STATUS`` words sees a change while a
       report is held, and the interface's opening still named release 1.2.
     - The interface tells you to mask the bits that you do not use, states
       that ``REVISION`` is never zero in a release with ``REPORT_HELD``, and
       names release 1.5.
     - none beyond this review

Release 1.6 review
------------------

The release 1.6 plan (``doc/release_1_6.rst`` at commit 17841c6) was read
by a reviewer who had no part in it and had only the specification, the
interface document and the plan. The review came back after the goals were
set and while the plan's first flow steps (SLVT views, margins, the hold
repair's setup margin) were being run as G2; no RTL change for speed was
made before or since. Release 1.6 also closes row G10: the ``held``
register and its synchronizer are ordinary scan flops now.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - H1
     - serious
     - The locked bench runs ``clk`` at 0.904 ns and feeds a beat every 36
       cycles, so no run gives the grade's activity (a beat every 40
       cycles), sign-off's power item stays open, and the standard-cell
       power goals are not shown to be met.
     - The bench is locked and cannot take the grade's clock. The
       grade-power check scales sign-off's own power run to 813.8 ps, and
       the idle-power check prices the workload's windows at 813.8 ps; the 36-cycle beat
       is 11% denser than the grade's, and the search fills 66% of a
       1,096-sample symbol against 59%, so the figure is an upper bound for
       the sample-driven activity. No second bench at 40 cycles was made,
       since sign-off counts no extra bench at a release. Sign-off's power
       item stays in ``signoff/pending`` with this reason.
     - grade-power check (each level's standard-cell power and leakage at
       813.8 ps from sign-off's own power run), idle-power check (full
       load at most 55.65 mW at 813.8 ps); sign-off power at the bench's
       0.904 ns activity (pending row)
   * - H2
     - serious
     - "Hold positive" names no corner, SLVT worsens hold at the fast
       corner, and a hold repair that must keep a 15 ps setup margin may
       leave the ``rpt_tready`` path's hold unrepaired.
     - The plan now states the hold goal: at least 0 ps after the 8 ps
       uncertainty at every corner that sign-off loads (SS, TT, FF), in
       every mode, at both levels and flat. ``rpt_tready``'s minimum input
       delay is 0, as the integration document's port budgets give for
       every port. A hold miss that the repair leaves fails sign-off's slack
       check and the flat timing check.
     - sign-off slack check (hold at every corner), flat timing check,
       hold figures of each stage in runs G2 and G2a
   * - H3
     - moderate
     - The figures point at the hold buffers (31 and 41 ps on the two worst
       top paths) more than at the flavours, and G2 changes SLVT, margins
       and hold repair at once, so a pass cannot be attributed.
     - Run G2a repeats G2 without the SLVT views (RVT and LVT only), with
       the same margins and hold repair, so that SLVT's share of the gain
       shows. The skew figure is restated with its latencies (launch 597.5
       ps, capture 518.3 ps on the worst CFAR path, 47 to 56 ps given back
       by reconvergence).
     - runs G2 and G2a, per-class slack at each stage
   * - H4
     - moderate
     - The 5% SLVT ceiling is not derived from paths or enforced, and the
       leakage goal priced at 5% cannot catch overuse below it.
     - The targets check holds the plan's ceiling as its own item
       (``slvt_plan``, 5% at each level) beside the mission's 28%, and was
       seen to fail with the ceiling set to 0 on a netlist with one SLVT
       cell (run G4). The
       leakage goal is at TT, sign-off's power corner. G2 gives the SLVT
       count at each stage.
     - targets check ``slvt_plan``, sign-off goal ``cell_leakage_mw``
   * - H5
     - moderate
     - ``REVISION`` reads 1 in releases 1.5 and 1.6, so software cannot tell
       the grades apart; and synthesis folds the constant, so there is no
       constant input left for a metal change to rewire.
     - No register is added: release 1.6 keeps release 1.5's function, and
       the locked bench probes 0x003 as an unlisted index. The grade is the
       part's marking, set by its speed test. The interface now says that a
       later metal change sets ``REVISION`` with spare gates, as release 1.5
       did. No trial ECO of the 1.6 layout was run.
     - none beyond this review (listed in README.md)
   * - H6
     - moderate
     - The ``clk`` side synchronizers have 813.8 ps to settle instead of
       904.2 ps, no MTBF is given, and a hold cell between two stages would
       eat settling time.
     - The kit gives no metastability data, so no MTBF is computed. The
       constraints bound the ``ring_clk`` to ``clk`` paths and ``rst_n`` by
       one ``clk`` period from the constraints' own period, so the bounds
       tightened with the clock. Sign-off's crossings check finds each
       synchronizer's structure; no own check looks for cells between its
       stages.
     - sign-off crossings and exceptions checks; the missing checks are
       listed in README.md
   * - H7
     - moderate
     - The interface gives no port timing, so an integrator cannot tell
       whether the 480 ps report budget was kept or scaled, or where it is
       measured from.
     - The integration document's Port budgets table gives every port's
       budget and reference point, now with release 1.6's values: the
       mission's 400 and 480 ps are kept, so the block absorbs the 90.4 ps,
       and the period-based bounds and partition shares follow 813.8 ps.
     - hand-off constraints check against the project's constraints
   * - H8
     - moderate
     - The Resets table gives each reset's own minimum, but ``ref_pending``
       and ``REF_ADDR`` clear only with both resets low together; after scan
       the ``held`` flops hold shift data.
     - The interface's Resets section now asks both resets low together for
       at least 128 ``clk`` cycles, with both clocks running, at power-up
       and when leaving test mode. Power-up with the core reset alone still
       fails, as row E6 records.
     - ``make powerup`` (E6), scan shift check
   * - H9
     - minor
     - The interface gives two ``ring_clk`` cycles for ``REPORT_HELD`` to
       cross, where a two-flop synchronizer can take three.
     - The interface says two to three cycles, and names the ``clk`` edge
       at which ``held`` clears (the edge at which the queue empties).
     - bench ``held_shown`` checker, bench ``report_held_resets``
   * - H10
     - minor
     - The cell-count goals are release 1.5's, G1's counts are not quoted,
       39,456 cycles is 1.5's symbol, and the bench period is given as both
       0.904 and 0.9042 ns.
     - The plan quotes G1's added cells and keeps 4,768 and 2,616 from the
       earlier releases; 39,456 cycles is kept as a bound stricter than the
       grade's 43,840-cycle symbol; the bench's clock is 0.9042 ns in the
       design files, which the bench rounds to 0.904 ns at its 1 ps step.
     - targets check ``cells_added_*``; sign-off goal
       ``bench_max_search_cycles``

Kamacite-SRS interface
======================

Kamacite-SRS takes four antennas' samples on one AXI4-Stream input, searches
each sounding reference signal occasion that you arm over the register ring,
and returns one report per occasion on a second AXI4-Stream. This document
gives what is seen at the ports and in the registers, fully enough to verify
the block from. The arithmetic and the schedule behind the report are in the
specification.

Ports
-----

=============== ===== ===== ========== ===================================================
Port            Dir   Width Clock      Use
=============== ===== ===== ========== ===================================================
``clk``         in    1                core clock, 1,105.92 MHz
``rst_n``       in    1     async      core reset, active low
``smp_tdata``   in    128   ``clk``    antenna a in bits 32a+31 to 32a, I in the upper half
``smp_tvalid``  in    1     ``clk``    sample beat valid
``smp_tready``  out   1     ``clk``    low only while the core is in reset
``smp_tuser``   in    2     ``clk``    bit 0: first sample of a symbol; bit 1: that symbol
                                       has a long prefix (88 samples, else 72)
``rpt_tdata``   out   64    ``clk``    report beat
``rpt_tvalid``  out   1     ``clk``    report beat valid
``rpt_tready``  in    1     ``clk``    consumer ready
``rpt_tlast``   out   1     ``clk``    last beat of a report
``ring_clk``    in    1                register ring clock, 100 MHz, asynchronous
``ring_rst_n``  in    1     async      ring reset, active low
``ring_in``     in    36    ``ring``   ring beat from the previous node
``ring_out``    out   36    ``ring``   ring beat to the next node
``test_mode``   in    1     static     scan test mode; holds every clock gate open
``mbist_mode``  in    1     static     puts every memory collar on its BIST side
``scan_en``     in    1     ``clk``    scan shift enable
``scan_in``     in    K     ``clk``    scan chain inputs
``scan_out``    out   K     ``clk``    scan chain outputs, low while ``test_mode`` is low
=============== ===== ===== ========== ===================================================

K is ``TOP_SCAN_CHAINS`` of the project package: the partition chains of
antennas 0 to 3 in that order, then the spine's core chains, then its
``ring_clk`` chain.

Samples are 16-bit two's complement I and Q. Every beat carries one sample of
each antenna at 30.72 Msps, so beats arrive every 36 cycles on average. The
block never stalls the stream in operation. A beat with ``smp_tuser[0]`` set
starts a symbol at its prefix. Symbols are 1,096 samples (72-sample prefix)
or 1,112 samples (88-sample prefix) long, and the stream must mark every
symbol while an occasion is armed or running.

Register ring
-------------

The ring carries one 36-bit beat per ``ring_clk`` cycle. Kamacite-SRS is one
node of the ring: it forwards every beat from ``ring_in`` to ``ring_out``
exactly two ``ring_clk`` cycles later, changed only where it takes a request.

===== ========== =========================================================
Bits  Field      Meaning
===== ========== =========================================================
35    ``VALID``  the beat carries a request
34    ``WRITE``  1 for a write, 0 for a read
33    ``ACCEPT`` set by the node that carried out the request
32    ``SPARE``  forwarded unchanged
31:26 ``NODE``   node number; this block answers to ``0x2B``
25:16 ``INDEX``  register index
15:0  ``DATA``   write data, or read data once accepted
===== ========== =========================================================

A beat with ``VALID`` set, ``NODE`` equal to ``0x2B`` and ``ACCEPT`` clear is a
request to this block. Every other beat is forwarded unchanged. A request
that the block carries out leaves with ``ACCEPT`` set and, for a read, with
the register value in ``DATA``. A request that it does not carry out leaves
unchanged, and you must send the same beat again until it comes back
accepted.

Ring registers (``ID``, ``STATUS`` and ``REF_DATA0`` to ``REF_DATA7``) are
carried out at once. A core register is reached through a transfer to the
``clk`` domain that holds index, data and direction until the core has acted
on it. The first request to a core register starts the transfer and leaves
unaccepted. Its repeat is accepted once the transfer is complete, with the
read data. While a transfer is pending, every other request except a read of
``ID`` or ``STATUS`` leaves unaccepted, and so does a repeat whose
``WRITE``, ``INDEX`` or write ``DATA`` differ from the pending one.

While ``ring_rst_n`` is low, or while the core is in reset as ``STATUS.CORE_RESET``
shows, every beat is forwarded unchanged and no request is accepted. This
includes a request in the first ``ring_clk`` cycle after either reset ends
only if the block is not yet out of reset; the tables below give how long
that takes.

Registers
---------

All registers are 16 bits. Bits that a table does not name read as zero and
ignore writes. A read of an index that is not listed is accepted and returns
zero, and a write to it is accepted and ignored.

======= ================ ====== ======= ================================================
Index   Name             Domain Access  Contents
======= ================ ====== ======= ================================================
0x000   ``ID``           ring   R       ``0x5253``
0x001   ``STATUS``       ring   R       status bits below
0x008   ``REF_DATA0``    ring   RW      bits 15:0 of the next reference word
...     ...              ring   RW      ...
0x00F   ``REF_DATA7``    ring   RW      bits 127:112 of the next reference word
0x010   ``CTRL``         core   W       bit 0 ``ARM``, bit 1 ``MBIST_START``,
                                        bit 2 ``CLEAR_OVERFLOW``; reads as zero
0x011   ``SYMBOLS``      core   RW      bits 1:0: repeated symbols less one (1 to 4)
0x012   ``CFAR_WINDOW``  core   RW      bits 1:0: window of 2, 4, 8 or 16 cells a side
0x013   ``CFAR_GUARD``   core   RW      bits 2:0: guard cells a side, 0 to 7
0x014   ``CFAR_SCALE``   core   RW      bits 7:0: threshold factor in units of 1/16
0x015   ``POWER_SHIFT``  core   RW      bits 5:0: power scaling P, 0 to 63
0x016   ``TAG``          core   RW      bits 7:0: returned in the occasion's report
0x017   ``DROP_COUNT``   core   R       bits 7:0: reports dropped, saturating at 255
0x018   ``REF_ADDR``     core   RW      bits 8:0: reference word written next
0x019   ``REF_COMMIT``   core   W       writes ``REF_DATA0`` to ``REF_DATA7`` at
                                        ``REF_ADDR`` and advances ``REF_ADDR``
0x01A   ``COMB``         core   RW      bits 1:0: transmission comb K = 2^code
                                        (1, 2, 4 or 8)
0x020   ``MBIST_FAIL0``  core   R       fail bits of macros 0 to 15
0x021   ``MBIST_FAIL1``  core   R       fail bits of macros 16 to 31
0x022   ``MBIST_FAIL2``  core   R       fail bits of macros 32 to 47
0x023   ``MBIST_FAIL3``  core   R       bits 9:0: fail bits of macros 48 to 57
======= ================ ====== ======= ================================================

Core registers reset with the core to zero, except ``CFAR_SCALE``, which resets
to 0x80 (a factor of 8), and ``CFAR_WINDOW``, which resets to 2 (8 cells).

``STATUS`` bits, each taken through a two-flop synchronizer from the core:

=== ================ =========================================================
Bit Name             Set while
=== ================ =========================================================
0   ``CORE_RESET``   the core is in reset
1   ``BUSY``         an occasion is armed or being searched, until its report is queued
2   ``REF_PENDING``  a ``REF_COMMIT`` waits for an armed occasion's last multiply
3   ``MBIST_DONE``   the last memory BIST run has finished; clears at its start
4   ``MBIST_FAIL``   some macro failed the last run; valid with ``MBIST_DONE``
5   ``OVERFLOW``     a report was dropped; sticky until ``CLEAR_OVERFLOW``
6   ``ARM_REFUSED``  an ``ARM`` was ignored; sticky until the next accepted ``ARM``
=== ================ =========================================================

Macro numbers for the fail bits: antenna a (partition ``u_part_nw``,
``u_part_ne``, ``u_part_sw``, ``u_part_se`` for a = 0 to 3) owns macros 14a to
14a+13, in the order ring macros 0 to 3, FFT banks 0 to 7, accumulator macros
0 and 1. Macros 56 and 57 are the spine's reference macros 0 and 1.

Occasions
---------

Write the settings, then ``CTRL.ARM``. The settings are copied when ``ARM``
is carried out, so later writes to them affect only the next occasion. An
``ARM`` is carried out only while ``STATUS.BUSY`` is low, ``mbist_mode`` is low
and no BIST run is in progress. Otherwise it is ignored and ``ARM_REFUSED``
is set.

The occasion covers N repeated symbols (``SYMBOLS`` + 1), starting with the
first symbol whose mark arrives after the ``ARM``. Its report follows the
search of its last symbol, which starts once the two symbols after it have
arrived. The block searches 2,048 lags with ``BFLY_UNITS`` of 2 or more and
1,024 lags with one unit, in which case it needs only the one symbol after
the last.

Lag L counts delay from the start of the symbol's body: lags 0 to 1,023 are
delays of 0 to 1,023 samples, and a lag L of 1,024 or more is a delay of
L + 72 samples. The reported edge is a delay, not a lag. The specification
gives the rules that choose the reported path (images, previous symbols'
copies, comb replicas and the gap left by a long prefix).

Report
------

Each occasion gives one report of three beats, ``rpt_tlast`` on the third.

==== ======== ==========================================================
Beat Bits     Field
==== ======== ==========================================================
0    7:0      ``TAG`` of the occasion, as copied at ``ARM``
0    8        ``FOUND``: some lag crossed the threshold
0    27:16    leading edge: delay of the reported path in samples from
              the body start, 0 to 2,119 (zero if not found)
0    43:32    lag of the reported path (zero if not found)
1    33:0     summed profile value at that lag (zero if not found)
2    39:0     noise sum Z of the first crossing lag (zero if not found)
2    45:40    number of noise cells n behind Z (zero if not found)
==== ======== ==========================================================

Other bits are zero. The reported path is the one that the specification's
leading-edge rules choose from the peak of the first run of crossing lags.
Its delay equals its lag in block 0 and its lag plus 72 in block 1. A path
of delay 1,024 to 1,095 has no lag of its own, and the lag and value are
then those of its image, 72 lags earlier (88 after a long prefix). Z and n
leave out the lags that no symbol covers, and n counts only the cells used.

The report output runs on the ungated clock and obeys the AXI4-Stream rules:

- once ``rpt_tvalid`` is high, it stays high until ``rpt_tready`` takes the
  beat, and ``rpt_tdata`` and ``rpt_tlast`` hold their values while
  ``rpt_tvalid`` is high and ``rpt_tready`` low;
- ``rpt_tdata``, ``rpt_tvalid`` and ``rpt_tlast`` come straight from
  registers: no path runs from ``rpt_tready`` to an output without one;
- under continuous ``rpt_tready`` the block sends one beat every cycle, the
  three beats of a report and the reports behind it back to back;
- under any pattern of ``rpt_tready`` no beat is lost, repeated or
  reordered.

The output is a skid buffer: an output register and a skid register, whose
ready towards the queue is a register too. ``rpt_tready`` reaches only the
stage's own registers (its valid bits, the output data and last, and the
held-report flag below), so a consumer's input delay meets only them. The
stage adds no cycle: the first beat of a report is valid at the same clock
edge as without it, so the report latency is unchanged.

The block holds at most two reports, the one being sent included. A report
counts as held until the cycle after ``rpt_tready`` takes its last beat. A
report that completes while two are held is dropped, ``OVERFLOW`` is set and
``DROP_COUNT`` counts it. ``CLEAR_OVERFLOW`` clears both. The search never
waits for the consumer.

A core reset empties the queue and the stage: a beat that is valid when
``rst_n`` falls is withdrawn (``rpt_tvalid`` falls, see Resets) and never
sent, and the rest of that report and the reports held are lost. After the
reset the first beat sent is the first beat of a new report. ``rpt_tready``
may take any value during the reset.

Reference spectrum
------------------

The reference is 2,048 bins of 16-bit I and Q in the order of the FFT store
(bit-reversed), four bins a word: word w holds the bins of store points 4w to
4w+3, point 4w+i in bits 32i+31 to 32i, I in the upper half. Point p holds
bin bitrev11(p). Write ``REF_ADDR`` once, then for each word write
``REF_DATA0`` to ``REF_DATA7`` and ``REF_COMMIT``. The commit is accepted once
the word is written.

While an armed or running occasion still has a multiply to do, or while
``mbist_mode`` is high, a commit is not carried out: ``REF_PENDING`` is set
and the repeat of the commit stays unaccepted until the occasion's last
multiply is over. The occasion therefore always uses the reference as it was
when its first multiply began. While the commit waits, every other core
register access is refused too. Between occasions that need different
references, write all 512 words after the first occasion's last multiply and
before the second occasion's ``ARM``. At about 24 ``ring_clk`` cycles a word
this takes about 123 us, or a little over three symbols.

Memory BIST
-----------

Set ``mbist_mode`` high, keep it high and write ``CTRL.MBIST_START``. All five
controllers run March C- with a solid and a checkerboard background on their
macros in parallel. ``MBIST_DONE`` rises within 6,000 core cycles of the
start, and the fail registers are stable before it rises. A start during a
run, or with ``mbist_mode`` low, is ignored. A start clears ``MBIST_DONE`` and
every fail bit.

Resets
------

Both resets assert asynchronously and release through synchronizers.

============== =============================== ===========================================
Reset          Minimum length                  What it clears
============== =============================== ===========================================
``rst_n``      128 ``clk`` cycles, with both   every core register, the occasion in
               clocks running                  progress (no report), the report queue,
                                               settings, BIST results and the core side
                                               of a pending ring transfer
``ring_rst_n`` 8 ``ring_clk`` cycles, with     the ring registers and the pending
               both clocks running             transfer on both sides
============== =============================== ===========================================

A core reset alone leaves the ring forwarding, refusing every request until
``STATUS.CORE_RESET`` falls, and a pending transfer is abandoned: repeat it
from the start. The reference spectrum stays in its macros. ``smp_tready``
and ``rpt_tvalid`` are low from the second ``clk`` edge after ``rst_n``
falls, and stay low until the reset ends. Their value before that edge is
undefined at power-up.

A ring reset alone leaves the core running: an armed occasion is still
searched and reported. A transfer that the core had already carried out
stays done, and one that it had not is dropped.

The core accepts samples from the fourth ``clk`` edge after ``rst_n``
rises. The ring node accepts requests no later than 4 ``ring_clk`` cycles
after the later of the two resets rises, because the core's reset reaches the
ring through a synchronizer.

Where requests meet
-------------------

=========================================== ================================================
Case                                        Outcome
=========================================== ================================================
``REF_COMMIT`` during an occasion           held until the occasion's last multiply, then
                                            written; the occasion uses the old reference
Settings write while an occasion is armed   written, used from the next ``ARM``
``ARM`` while busy or in BIST               ignored, ``ARM_REFUSED`` set
Ring request during either reset            forwarded unchanged, not accepted
``rpt_tready`` low across an occasion's end the report waits in the queue; the search goes on
A third report while two are held           the new one is dropped, ``OVERFLOW`` and
                                            ``DROP_COUNT``
``MBIST_START`` during a search             ignored (``mbist_mode`` is low)
``MBIST_START`` during a BIST run           ignored
Two requests to the block in flight         the first starts its transfer, the second is
                                            refused until the first is accepted
=========================================== ================================================

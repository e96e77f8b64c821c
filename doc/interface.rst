Kamacite-SRS interface
======================

Kamacite-SRS takes four antennas' samples on one AXI4-Stream input, searches
each sounding reference signal occasion that you arm over the register ring,
and returns one report per occasion on a second AXI4-Stream. This document
gives what release 1.6 shows at the ports and in the registers, fully enough
to verify the block from. The arithmetic and the schedule behind the report
are in the specification.

Ports
-----

=============== ===== ===== ========== ===================================================
Port            Dir   Width Clock      Use
=============== ===== ===== ========== ===================================================
``clk``         in    1                core clock, 1,228.8 MHz (1,105.92 MHz up to 1.5)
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
each antenna at 30.72 Msps, so beats arrive every 40 cycles on average (36
in release 1.5 and earlier, at 1,105.92 MHz). The
block never stalls the stream in operation. Beats may come back to back, as
long as the stream runs at most 32 beats ahead of one every 40 cycles: a
window load of 512 ring words has 13 cycles to spare, and every fourth beat
writes a ring word, which delays a load read of the same macro by a
cycle. A beat with ``smp_tuser[0]`` set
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

Ring registers (``ID``, ``STATUS``, ``REVISION`` and ``REF_DATA0`` to
``REF_DATA7``) are carried out at once. A core register is reached through a transfer to the
``clk`` domain, which holds index, data and direction until the core has
acted on it. The first request to a core register opens the transfer and
leaves unaccepted. Its repeat is accepted with the read data once the core
has acknowledged the transfer, and that closes it. The block has one
transfer. While it is open, every other request except a read of ``ID`` or
``STATUS`` leaves unaccepted, and so does a repeat whose ``WRITE``, ``INDEX``
or write ``DATA`` differ from the open one.

The core carries out a request as soon as the transfer reaches it, with one
exception. While a reference word is held (see Reference spectrum), a
``REF_COMMIT`` or a write of ``REF_ADDR`` waits in the core. Its transfer
stays open and its repeats leave unaccepted until the held word has been
written. The core then carries it out, and its repeat is accepted as usual.
Every other request waits behind it meanwhile, because the transfer is open.

While ``ring_rst_n`` is low, or while the core is in reset, every beat is
forwarded unchanged and no request is accepted. A request that the node
takes at the first ``ring_clk`` edge after ``ring_rst_n`` falls is still
carried out, and from the second edge none is. After a reset the ring node takes requests again once both
resets have ended and the core's reset has crossed to ``ring_clk``. Resets
gives how long that takes.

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
0x002   ``REVISION``     ring   R       bits 3:0: metal revision of the layout (1)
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
0x018   ``REF_ADDR``     core   RW      bits 8:0: reference word written next, or
                                        the held word's address while one is held
0x019   ``REF_COMMIT``   core   W       commits ``REF_DATA0`` to ``REF_DATA7`` as the
                                        word at ``REF_ADDR``; reads as zero, and a
                                        read commits nothing
0x01A   ``COMB``         core   RW      bits 1:0: transmission comb K = 2^code
                                        (1, 2, 4 or 8)
0x020   ``MBIST_FAIL0``  core   R       fail bits of macros 0 to 15
0x021   ``MBIST_FAIL1``  core   R       fail bits of macros 16 to 31
0x022   ``MBIST_FAIL2``  core   R       fail bits of macros 32 to 47
0x023   ``MBIST_FAIL3``  core   R       bits 9:0: fail bits of macros 48 to 57
======= ================ ====== ======= ================================================

Core registers reset with the core to zero, except ``CFAR_SCALE``, which resets
to 0x80 (a factor of 8), ``CFAR_WINDOW``, which resets to 2 (8 cells), and
``REF_ADDR``, which keeps its value while a word is held (see Resets).

``STATUS`` bits, each taken through a two-flop synchronizer from the core:

=== ================ =========================================================
Bit Name             Set while
=== ================ =========================================================
0   ``CORE_RESET``   reads 0: no request is accepted while the core is in reset
1   ``BUSY``         an occasion is armed or being searched, until its report is queued
2   ``REF_PENDING``  a committed reference word is held and not yet written
3   ``MBIST_DONE``   the last memory BIST run has finished; clears at its start
4   ``MBIST_FAIL``   some macro failed the last run; valid with ``MBIST_DONE``
5   ``OVERFLOW``     a report was dropped; sticky until ``CLEAR_OVERFLOW``
6   ``ARM_REFUSED``  an ``ARM`` was ignored; sticky until the next accepted ``ARM``
7   ``REPORT_HELD``  the block holds at least one report (see Report and below)
=== ================ =========================================================

Revision and held reports
~~~~~~~~~~~~~~~~~~~~~~~~~

``REVISION`` bits 3:0 give the metal revision of the layout: 1 in release
1.6's base layers and in release 1.5, 0 in release 1.4, where index 0x002
was not listed and read zero. Release 1.6 keeps release 1.5's function on
new base layers, so it reads 1 as well; tell the two apart by the clock that
the part is sold for, not by this register. Its other bits read zero. A
write to it is accepted and ignored. Like the other ring registers it is
carried out at once, except while a core transfer is open, when a
``REVISION`` request leaves unaccepted as every request other than a read
of ``ID`` or ``STATUS`` does. Only the core registers (0x010 to 0x01A and
0x020 to 0x023) open a transfer. The ring node answers every other index
itself, and did so for 0x002 in release 1.4 as well. In release 1.6 the
value is a constant that synthesis folds into the read multiplexer. A later
metal-only change of release 1.6 raises it by one with spare cells, as
release 1.5 did: a spare gate ORs the ``REVISION`` read into each bit that
becomes one, and a bit that becomes zero is cut from its decode. The change
says so in its interface document.

``REPORT_HELD`` reads high while the block holds at least one report, as the
Report section counts them: from the cycle after a report is queued until the
cycle after ``rpt_tready`` takes the last beat of the last report held. A
register of the report queue follows that count one ``clk`` cycle late, and
the bit crosses to ``ring_clk`` through a two-flop synchronizer like the
other ``STATUS`` bits. A change of the count therefore shows in every
``STATUS`` read that reaches the node at least one ``clk`` cycle and two
to three ``ring_clk`` cycles later. It is a sampled level: a hold shorter than about
one ``ring_clk`` cycle, as under a consumer that is always ready, may never
be seen. ``BUSY`` falls when a report is queued but crosses in its own
synchronizer, so a read can show ``BUSY`` low a ``ring_clk`` cycle before
``REPORT_HELD`` rises. Under a stalled ``rpt_tready`` it rises
with the first report and stays high with one report held, with two, and
while a third is dropped (``OVERFLOW``); it falls only once the consumer has
taken the last beat. So you can see over the ring that reports are waiting
before one is dropped.

The register clears with the report queue under the core reset. The
synchronizer, like those of the other ``STATUS`` bits, has no reset and runs
through a ring reset. Both are scan flops.

- During a core reset alone the queue and the register clear at the same
  ``clk`` edge, the first at which the reset reaches the report queue. The
  synchronizer shows it two to three ``ring_clk`` edges later, well
  within the core reset's minimum of 128 ``clk`` cycles (about 10.4
  ``ring_clk`` cycles at 1,228.8 MHz). The ring node refuses requests from
  the cycle in which ``CORE_RESET`` has crossed, two to three ``ring_clk``
  cycles after ``rst_n`` falls, and a ``STATUS`` read that it accepts before
  that may still show ``REPORT_HELD`` high. The first ``STATUS`` read that
  it accepts after the reset reads ``REPORT_HELD`` low, until the next
  report is queued.
- During a ring reset alone the queue, the register and the synchronizer run
  on: the reset clears neither. The first ``STATUS`` read accepted after the
  ring reset ends reads the held state as in any other cycle, two to three
  ``ring_clk`` cycles old, and a report still held reads high.
- At power-up the synchronizer starts at an unknown value. Both resets are
  low together for at least the core reset's 128 ``clk`` cycles, with both
  clocks running, so the register is low from the ``clk`` edge at which
  the reset empties the queue, and the synchronizer two to three
  ``ring_clk`` edges later. No ``STATUS`` read is accepted before that: from the first
  ``ring_clk`` cycle in which the ring node accepts requests after the
  resets end, ``REPORT_HELD`` reads low until a report is queued.

What release 1.5 did
~~~~~~~~~~~~~~~~~~~~

Release 1.5 built the register and the synchronizer from spare flops, which
have no reset and are not on the scan chains. Under a core reset its
register cleared one ``clk`` edge after the queue emptied. Both releases
keep to the bullets above: a ``STATUS`` read that the node accepts before
``CORE_RESET`` has crossed may show ``REPORT_HELD`` high, and every read
accepted after the reset shows it low until a report is queued.

What release 1.4 did
~~~~~~~~~~~~~~~~~~~~

Release 1.4 had no ``REVISION`` register: index 0x002 was not listed, so a
read of it returned zero and a write was accepted and ignored, as now. Read
as ``REVISION``, zero therefore means release 1.4 or earlier. ``STATUS``
bit 7 read zero. Software that must work with both releases reads
``REVISION`` first and uses ``REPORT_HELD`` only when ``REVISION`` is 1 or
more, and masks the ``STATUS`` bits that it does not use rather than
comparing the whole word. A later release that keeps ``REPORT_HELD`` never
reads ``REVISION`` as zero.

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
              the body start, 0 to 2,135 (zero if not found)
0    43:32    lag of the reported path (zero if not found)
1    33:0     summed profile value at that lag (zero if not found)
2    39:0     noise sum Z of the first crossing lag (zero if not found)
2    45:40    number of noise cells n behind Z (zero if not found)
==== ======== ==========================================================

Other bits are zero. The reported path is the one that the specification's
leading-edge rules choose from the peak of the first run of crossing lags.
Its delay equals its lag in block 0 and its lag plus 72 in block 1. A path
of delay 1,024 to 1,095 has no lag of its own, and the lag and value are
then those of its image, 72 lags earlier (88 after a long prefix). With o
of 16 a block-1 path can lie at block lag 1,023, which is delay 2,135 at lag
2,063, past the profile's last lag, and its value is then zero. Z and n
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

A core reset empties the queue and the stage. Beats taken at the first two
``clk`` edges after ``rst_n`` falls are sent. From the second edge
``rpt_tvalid`` is low, and the rest of that report and the reports held are
lost. After the
reset the first beat sent is the first beat of a new report. ``rpt_tready``
may take any value during the reset.

Reference spectrum
------------------

The reference is 2,048 bins of 16-bit I and Q in the order of the FFT store
(bit-reversed), four bins a word: word w holds the bins of store points 4w to
4w+3, point 4w+i in bits 32i+31 to 32i, I in the upper half. Point p holds
bin bitrev11(p). Write ``REF_ADDR`` once, then for each word write
``REF_DATA0`` to ``REF_DATA7`` and ``REF_COMMIT``.

The core carries out every commit as soon as its transfer reaches the core.
It takes the word (``REF_DATA0`` to ``REF_DATA7`` as they were when the
commit's transfer opened) and its address from ``REF_ADDR``, holds both, sets
``REF_PENDING`` and acknowledges the commit. The held word is written to the
reference store in the first ``clk`` cycle in which the reference is not
locked. ``REF_ADDR`` then advances by one, modulo 512, and ``REF_PENDING``
clears. A word committed while the reference is not locked reaches its macro
within three ``clk`` cycles of the acknowledge, before the ring can accept
the commit's repeat.

The reference is locked while an armed or running occasion still has a
multiply to do, and while ``mbist_mode`` is high. An occasion therefore
always uses the reference as it was when its first multiply began. Because
an ``ARM`` is carried out only while no occasion is busy and ``mbist_mode``
is low, a word committed before an ``ARM`` is written before that occasion's
first multiply, and a word committed after it waits for the occasion's last
multiply.

While a word is held, every other request is carried out as usual. You can
load ``REF_DATA0`` to ``REF_DATA7`` with the next word, read and write the
settings, read ``DROP_COUNT`` and ``MBIST_FAIL0`` to ``MBIST_FAIL3``, and
write every ``CTRL`` bit. A read of ``REF_ADDR`` returns the held word's
address, and after the write that address plus one. A further ``REF_COMMIT``
or a write of ``REF_ADDR`` waits with its transfer open, as Register ring
describes, until the held word has been written. The core then carries it
out, so commits are written in the order in which you sent them. A further
commit is held in turn and written at once if the reference is not locked.

``STATUS.REF_PENDING`` reads high in every ``STATUS`` read that the ring
takes after it has accepted the commit, for as long as the word is held. The
core sets the flag at the same ``clk`` edge as the commit's acknowledge. Both
leave the core from a flop and cross to ``ring_clk`` through a two-flop
synchronizer each, and two synchronizers whose inputs change in the same
``clk`` cycle resolve at most one ``ring_clk`` cycle apart. The ring node
accepts the repeat of a core request only in the ``ring_clk`` cycle after
its synchronizer shows the acknowledge, and a later ``STATUS`` read is taken
at least one cycle after that, so the flag has crossed by then. After the
write, ``REF_PENDING`` can still read high for up to three ``ring_clk``
cycles. Once the commit has been accepted, a ``STATUS`` read with
``REF_PENDING`` low therefore means that the word is in the store.

To load a new reference for the next occasion, you can commit its first word
during the current occasion and then load ``REF_DATA0`` to ``REF_DATA7`` with
the second. Wait until ``REF_PENDING`` reads low before you send the next
commit. A commit sent earlier is not lost, but its transfer stays open until
the occasion's last multiply, and every other core register access waits
behind it. Write the remaining words after the last multiply and before the
next occasion's ``ARM``. At about 24 ``ring_clk`` cycles a word, all 512
words take about 123 us, or a little over three symbols.

What release 1.1 did
~~~~~~~~~~~~~~~~~~~~

In release 1.1 a commit that found the reference locked was not carried out
until the lock ended. Its transfer stayed open, so its repeat and every other
core register access were refused for most of the occasion, and a commit
during a BIST run kept ``MBIST_FAIL0`` to ``MBIST_FAIL3`` unreadable until
``mbist_mode`` fell. ``REF_PENDING`` showed the waiting commit. A core reset
dropped a waiting commit, which had not been accepted, and returned
``REF_ADDR`` to zero in every case. A commit that found the reference
unlocked was written one ``clk`` cycle earlier than in release 1.2. If your
software relies on ``REF_ADDR`` being zero after a core reset, write it
explicitly instead (see Resets).

Memory BIST
-----------

Set ``mbist_mode`` high, keep it high and write ``CTRL.MBIST_START``. All five
controllers run March C- with a solid and a checkerboard background on their
macros in parallel. ``MBIST_DONE`` rises within 6,000 core cycles of the
start, and the fail registers are stable before it rises. A start during a
run, or with ``mbist_mode`` low, is ignored. A start clears ``MBIST_DONE`` and
every fail bit.

A BIST run overwrites the reference macros, so write all 512 reference words
again after ``mbist_mode`` falls. A commit sent while ``mbist_mode`` is high
is accepted and its word held, and the word is written when ``mbist_mode``
falls. It keeps the register path open during the run, so you can read
``MBIST_FAIL0`` to ``MBIST_FAIL3``, but it does not take the place of the
reload.

Resets
------

Each reset acts from the second edge of its own clock after it falls, and
is released through a synchronizer.

============== =============================== ===========================================
Reset          Minimum length                  What it clears
============== =============================== ===========================================
``rst_n``      128 ``clk`` cycles, with both   every core register, the occasion in
               clocks running                  progress (no report), the report queue,
                                               settings, BIST results and the core side
                                               of an open ring transfer, but not a held
                                               reference word
``ring_rst_n`` 8 ``ring_clk`` cycles, with     the ring registers and the open transfer
               both clocks running             on both sides
============== =============================== ===========================================

At power-up, and when you leave test mode (``test_mode`` low first), hold
both resets low together for at least 128 ``clk`` cycles with both clocks
running: ``ref_pending`` and ``REF_ADDR`` clear only while both are low, and
after scan every register holds shift data.

A core reset alone leaves the ring forwarding, refusing every request,
``ID`` and ``STATUS`` reads included, until the node takes requests again
(see below), and an open transfer is abandoned. The reference
spectrum stays in its macros. ``smp_tready`` and ``rpt_tvalid`` are low from
the second ``clk`` edge after ``rst_n`` falls, and stay low until the reset
ends. Their value before that edge is undefined at power-up.

A ring reset alone leaves the core running: an armed occasion is still
searched and reported. A transfer that the core had already carried out
stays done, and one that it had not is dropped.

``smp_tready`` rises at the fourth ``clk`` edge after ``rst_n`` rises, so
the first beat is taken at the fifth. The ring node accepts requests no later than 4 ``ring_clk`` cycles
after the later of the two resets rises, because the core's reset reaches the
ring through a synchronizer.

Held reference word
~~~~~~~~~~~~~~~~~~~

A held word survives either reset alone:

- After a ring reset alone the word stays held and is written when the lock
  ends, as without the reset.
- After a core reset alone the word and its address stay held, and the core
  writes the word in the first cycle after the reset in which the reference
  is not locked. The reset ends the occasion, so that is at once unless
  ``mbist_mode`` is high. ``REF_ADDR`` keeps the held word's address through
  the reset instead of returning to zero, and advances when the word is
  written. A word whose write falls in the first cycle of the core reset
  stays held and is written after the reset as well.
- Only when both resets are low at the same time, as at power-up, is a held
  word dropped, together with every other state of the block. ``REF_ADDR``
  then returns to zero.

The first access after a reset ends is taken as in release 1.1, once both
resets have ended and the core's reset has crossed to ``ring_clk``, and it
sees a held word as any later access does. A ``REF_ADDR`` read returns the
held word's address while the word is still held, else the address after it,
and a ``REF_COMMIT`` or a ``REF_ADDR`` write waits until the word has been
written. After a core reset the word is still held only while ``mbist_mode``
is high.

Either reset drops a request that the ring had not yet accepted, as in
release 1.1, and you must send it again. The core may already have carried
it out, and a commit's word may then be held or written. To send a commit
again after a reset, write ``REF_ADDR`` and ``REF_DATA0`` to ``REF_DATA7``
first (a ring reset clears the latter), so that the word goes to the address
you intend. Likewise, after any core reset, write ``REF_ADDR`` before you
load a reference, because it is zero only when no word was held.

Where requests meet
-------------------

=========================================== ================================================
Case                                        Outcome
=========================================== ================================================
``REF_COMMIT`` during an occasion           accepted, the word held (``REF_PENDING``) until
                                            the occasion's last multiply, then written, and
                                            the occasion uses the old reference
``REF_COMMIT`` during a BIST run            accepted, the word held until ``mbist_mode``
                                            falls
``REF_COMMIT`` or ``REF_ADDR`` write while  waits with its transfer open until the held
a word is held                              word is written, then carried out
Other requests while a word is held         carried out as usual
``REF_ADDR`` read while a word is held      the held word's address
Settings write while an occasion is armed   written, used from the next ``ARM``
``ARM`` while busy or in BIST               ignored, ``ARM_REFUSED`` set
Ring request during either reset            carried out if the node takes it at the first
                                            ``ring_clk`` edge after ``ring_rst_n`` falls,
                                            from the second edge and during a core reset
                                            forwarded unchanged, not accepted
Either reset alone while a word is held     the word stays held and is written once the
                                            reference is not locked
Both resets low at once, a word held        the word is dropped, ``REF_ADDR`` returns to zero
``rpt_tready`` low across an occasion's end the report waits in the queue; the search goes on
A third report while two are held           the new one is dropped, ``OVERFLOW`` and
                                            ``DROP_COUNT``
``CLEAR_OVERFLOW`` in the cycle of a drop   ``OVERFLOW`` stays set and ``DROP_COUNT``
                                            reads 1
``MBIST_START`` during a search             ignored (``mbist_mode`` is low)
``MBIST_START`` during a BIST run           ignored
Two requests to the block in flight         the first opens its transfer, the second is
                                            refused until the first is accepted
=========================================== ================================================

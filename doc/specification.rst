Kamacite-SRS specification
==========================

Kamacite-SRS searches for the sounding reference signal of a UE served by a
neighbouring TRP, whose arrival falls beyond the cyclic prefix. It correlates
each antenna's samples with a reference spectrum by overlap-save FFTs, adds
the power of up to four repeated symbols, sums the four antennas and reports
the leading edge found by cell-averaging CFAR. The block is one spine and
four copies of one hardened partition, one for each antenna. This document
refines the plan of the block and is the reference for the RTL, the model and
the testbench. Ports, registers and report fields are in the interface
document.

Structure
---------

=================== ========================================================
Unit                Contents
=================== ========================================================
``srs_spine``       sample input, symbol tracking and scheduler, reference
                    store (2 x fakeram_256x128) and broadcast, profile sum,
                    CFAR, leading-edge rules, report queue, ring node and
                    registers, reset synchronizers, BIST controller of the
                    reference macros
``srs_part``        root clock gate, sample ring (4 x fakeram_256x128),
                    window assembly, FFT engine with its store
                    (8 x fakeregfile_128x64), accumulator
                    (2 x fakeram_256x128), profile readout, BIST controller
                    of its 14 macros
=================== ========================================================

``BFLY_UNITS`` in the project package sets the number of butterfly units (B)
of each partition. Every unit works in every stage, so a stage takes 1,024/B
cycles. B is 2, the value whose partition comes nearest the estimate of
24,000 cells (run S1). A block then takes 12,967 cycles and a symbol's search
of 2,048 lags two blocks, 25,934 cycles. The RTL also accepts 1 (one block of
1,024 lags, 25,255 cycles) and 4 (6,823 cycles a block), and refuses 3.

Sample ring
-----------

Each partition keeps its antenna's samples in a ring of 1,024 words of four
samples (4 x 256 words, ring word w in macro w[9:8] at address w[7:0]).
Sample s of a word sits in bits 32s+31 to 32s. After the ``OP_ARM`` command,
the first marked sample is written as sample 0 of word 0, and every later
sample follows in order, wrapping after word 1,023. Prefix and symbol lengths
are multiples of four, so every symbol and body starts at sample 0 of a word.

The spine tracks the same write position and records the word at which each
symbol's body begins (its mark's word plus 18, or plus 22 after a long
prefix).

Search of one symbol
--------------------

Block b (0 or 1) of symbol j covers 2,048 body samples: the bodies of symbols
j+b and j+b+1, each 256 ring words, with the prefix between them left out.
The spine sends ``OP_BLOCK`` with the body starts of these two symbols
(``cmd_seg0``, ``cmd_seg1``), the block number, whether j is the occasion's
first symbol (``cmd_first``), whether symbol j+1 has a long prefix
(``cmd_long``) and the power shift P (``cmd_shift``).

The partition then runs, with fixed timing:

1. Load: window assembly reads the 512 ring words and writes the 2,048
   points to the FFT store.
2. Forward FFT: 11 radix-2 decimation-in-frequency stages.
3. Multiply: each point times the conjugate reference of the same point.
4. Inverse FFT: 11 radix-2 decimation-in-time stages.
5. Accumulate: points 0 to 1,023 of the last stage are the block's lags.

Everything in the block takes ``BLOCK_CYCLES`` (project package) from the
command in the partition's command register, and the partition ignores no
command: the spine never sends the next ``OP_BLOCK`` or ``OP_READ`` earlier.
The spine starts its reference read so that the first reference beat is at
the partition's ``ref_*`` port ``REF_LEAD`` cycles after the command was in the
partition's command register. Reference beats then follow every cycle in
store-point order, B points a beat, point B*t+u of beat t in bits
32u+31 to 32u of ``ref_data``, I in the upper half.

A symbol's search is ``BLOCKS`` blocks. The spine starts the search of
occasion symbol j when the mark of symbol j+1+``BLOCKS`` arrives, so that the
ring holds every body that it reads.

Arithmetic
----------

All values are two's complement. ``asr(x, n)`` is x divided by 2^n, rounded
down. ``rnd(x, n)`` is ``asr(x + 2^(n-1), n)``. ``sat16(x)`` clamps x to -32,768
to 32,767, and ``sat32u(x)`` clamps to 0 to 2^32-1.

Load: store point p (0 to 2,047) is body sample p of the window, I from
sample bits 31:16 and Q from bits 15:0.

Twiddles: for k from 0 to 1,023, C(k) = floor(32,767 cos(2 pi k / 2,048) + 0.5)
and S(k) = floor(32,767 sin(2 pi k / 2,048) + 0.5).

Block floating point: the block has one exponent e, zero at the load. Each of
the 23 steps (11 forward stages, the multiply, 11 inverse stages) has a shift
sh of 1 if some I or Q of its input lies outside -16,384 to 16,383, else 0,
and e grows by sh. The input of forward stage 0 is the loaded window, and the
input of every later step is the whole output of the step before.

Forward stage s (0 to 10), with h = 1,024 >> s: for every point i with
``i & h`` equal to 0, a = x[i], b = x[i+h], and k = (i & (h-1)) << s::

    x[i]   = ( sat16(asr(aI + bI, sh)), sat16(asr(aQ + bQ, sh)) )
    dI = aI - bI,  dQ = aQ - bQ
    x[i+h] = ( sat16(rnd(dI*C(k) + dQ*S(k), 15+sh)),
               sat16(rnd(dQ*C(k) - dI*S(k), 15+sh)) )

After stage 10, point p holds bin bitrev11(p).

Multiply: with the reference point r = (rI, rQ) of the same store point::

    x[p] = ( sat16(rnd(xI*rI + xQ*rQ, 15+sh)),
             sat16(rnd(xQ*rI - xI*rQ, 15+sh)) )

Inverse stage s (0 to 10), with h = 1 << s: for every point i with ``i & h``
equal to 0, a = x[i], b = x[i+h], and k = (i & (h-1)) << (10-s)::

    uI = rnd(bI*C(k) - bQ*S(k), 15),  uQ = rnd(bI*S(k) + bQ*C(k), 15)
    x[i]   = ( sat16(asr(aI + uI, sh)), sat16(asr(aQ + uQ, sh)) )
    x[i+h] = ( sat16(asr(aI - uI, sh)), sat16(asr(aQ - uQ, sh)) )

The rotated value u is not saturated (it can reach about 46,341), only the
sums are. In the forward stages the rotated difference can saturate even
with a shift of 0, because the shift rule looks at the inputs only, and it is
then clamped as written.

After stage 10, point p is correlation lag p of the block, and points 0 to
1,023 are kept.

Power: for each kept point, q = I^2 + Q^2, and with the block's exponent e
and the power shift P, v = sat32u(q * 2^(2e-P)), rounding down where 2e-P is
negative.

Accumulator: the block's lag p goes to profile lag p for block 0, and to lag
1,024 + p + o for block 1, where o is 16 if ``cmd_long`` is set, else 0. A lag
past 2,047 is dropped. The first symbol of the occasion writes v, later
symbols write sat32u(old + v). When block 1 of the first symbol has o of 16,
profile lags 1,024 to 1,039 are written as zero. A later symbol with o of 16
leaves those lags as they are.

Profile sum and CFAR
--------------------

After the last symbol, ``OP_READ`` makes every partition send its profile,
lag 0 first, one lag a cycle on ``prof_*``, starting ``READ_LEAD`` cycles after
the command was in its command register. The spine adds the four, which gives
the 34-bit summed profile S[L] for L from 0 to ``LAGS``-1. The spine sends
``OP_READ`` two to six times when the CFAR finds a crossing lag, and once
when it does not. The first read feeds the CFAR, and the others feed the
leading-edge rules below, each sent once the stream before it has ended and
the rules have used it. The readout leaves the profile as it is.

With window W cells a side, guard G cells a side and threshold factor A (the
``CFAR_SCALE`` value), the noise cells of lag L are L-G-W to L-G-1 and L+G+1
to L+G+W, leaving out those outside 0 to ``LAGS``-1 and those of the gap. The
gap is lags 1,024 to 1,039 when block 1 of every symbol of the occasion had o
of 16 (a one-symbol occasion before a long prefix), which no symbol covers,
and there is no gap otherwise. Z is the sum of the cells and n their number.
Lag L crosses the threshold if n > 0 and 16 * n * S[L] > A * Z. The candidate
is the peak of the run of consecutive crossing lags that starts at the first
crossing lag (the lowest lag where the highest value occurs), and Z and n of
the first crossing lag are the report's noise estimate. With no crossing lag,
every field but the tag is zero.

Leading edge
------------

The candidate is not always the path that reaches the antennas first. A
path that arrives d samples after the body start, with d above 72, is split
by the dropped prefix into a peak at its own lag and an image 72 lags
earlier. The image is the stronger one for d above 548 with one symbol and
above 584 with many. With repeated symbols, the search of each symbol after
the first also holds the previous symbol's copy of a path beyond lag 1,023,
1,024 lags earlier, and with any number of symbols block 0 holds the prefix
echo of such a path: the part of the last symbol's prefix that comes before
the next symbol's dropped prefix. A comb-K SRS (TS 38.211, section 6.4.1.4) repeats every
1,024/K samples, so each path and each image has a replica every
T = 1,024/K lags, and a replica before a path is stronger than the path.
The spine therefore reads the profile again after the search and chooses
the reported path by the rules below. The report's edge is the path's delay
in samples from the body start.

For one path of delay d in block 0, with N symbols of which the last has no
successor, the amplitudes in units of the full correlation are:

============================ ================================================
Lag                          Amplitude in each symbol
============================ ================================================
d (the path)                 (1,024 + D - d) for the N-1 symbols that another
                             symbol follows, (1,024 - d) for the last
d - D (its image)            (d - D)
d + mT, m > 0 (comb)         as d, with the last symbol's term (1,024 - L)
d - mT, m > 0 (comb)         (1,024 + P - d), P the symbol's own prefix
d - D - mT (comb)            (d - D - mT) for each symbol
d - D + mT (comb)            (d - D) for each symbol
============================ ================================================

A path beyond lag 1,023 casts its prefix echo in block 0 at block lag
d - 1,096 with min(72, d - 1,096) for the last symbol, or for a delay of
1,024 to 1,095 at lag d - 1,024 with 1,096 - d, next to the N-1 copies of
the symbols that another symbol follows.

D is the image offset, 72, or 88 where the prefix between the two bodies is
long. Block 1 repeats the table in its own lags u = L - 1,024 - o, with o of
16 when every block-1 command of the occasion had a long prefix, else 0.
A path at profile lag L in block 1 has a delay of L + 72 samples.

The rules use these settings of the occasion, all known to the spine:

- N, the threshold factor A and the comb K (``COMB``), so T = 1,024/K.
  K = 1 stands for a reference with every subcarrier, which has no replicas.
- Block 0's image offset D0: 88 if the symbol after every searched symbol
  has a long prefix, else 72. Block 1's D1: 88 if the second symbol after
  every searched symbol has a long prefix, else 72.
- Block 1's offset o: 16 if the symbol after every searched symbol has a
  long prefix, else 0.
- Z and n of the first crossing lag. x(L) = max(0, n S[L] - Z) is a lag's
  excess over the mean noise, times n, and is zero outside the profile.

Judging a candidate
~~~~~~~~~~~~~~~~~~~

A candidate c lies in block 0 (base 0, offset D0) or block 1 (base
1,024 + o, offset D1), at block lag u = c - base, in replica class
p = u mod T. Class A holds the lags p + mT and class B the lags
(p + D) mod T + mT, for m = 0 to K-1. With K = 1, A holds u and B holds
u + D if that is below 1,024. Each member v of A and B is judged as a path
at v against its image at v - D, with x taken in the block (zero below
lag 0 and from block lag 1,024 on)::

    E(v)   = N (v - D)^2
    F(v)   = (N - 1) (1,024 + D - v)^2 + (1,024 - v)^2
    image  = x(v - D) * F(v)
    path   = x(v) * E(v)

A member is judged only if v is above D, path > 4 * Z * F(v), and
x(v) > Z (its own lag at least twice the mean noise). Its distance is
``|lg(image) - lg(path)|``, or 255 if image is zero, which fails every test
below. lg(y) is 16 * floor(log2 y) plus the four bits below the leading
one of y, with zeros below the last bit. The chosen member is the judged
member of least distance, if that is 16 or less (a factor of two), taking
A before B and lower m first on a tie.

If no member is chosen, the strongest member v of A alone (the highest S,
at the lowest v on a tie) is taken. It is taken to be the image of a path
at v + D if a path at v would cast an image clear of the noise
(path > 4 * Z * F(v)) and less than an eighth of that is found
(8 * image < path), and if v + D has no lag of its own in block 0 (delays
1,024 to 1,095), or is a member of B that was not judged or lies within a
distance of 32. In block 1 a path is never moved past block lag 1,023. A
path without a lag of its own is reported with its image's lag and value,
and a block-1 lag past the profile's last lag (o of 16, block lags 1,008
to 1,023) with a value of zero. Only a member above D can be taken as an
image.

The result of a candidate is its path's delay (the lag in block 0, the lag
plus 72 in block 1, or base + v + D, plus 72 in block 1, for a path without
a lag of its own), the lag whose value it reports and that value.

The copy rule: with two blocks, a result whose reported lag L lies in
block 0 is compared with block 1, with any N. L is the lag of the path that
the rules took (v + D after a move), or its image's lag for a path without a
lag of its own. With q = L mod T, block 0's
sum is x over the lags q + mT and q - D0 + mT, and block 1's sum for a
shift C is x over the lags C + q + mT and C + q - D1 + mT that lie in the
profile, for m from 0 to K-1 (x is zero below lag 0; with K = 1 the sums
are x(L) + x(L - D0) and x(L + C) + x(L + C - D1)). C is 1,024 and then
1,040 (the copy of a symbol with a long prefix). The first C whose sum is
larger than block 0's can move the path: the strongest lag of that sum (the
highest x, the lowest lag on a tie) is judged as a new candidate by the
rules above without the copy rule. Its result is the candidate's where it
is the copy of the path at L: where the path at L came from the chosen
member (a judged member within a distance of 16), only a result whose lag
is L + C or L + C - D1, the copies of L and of its image; where it came
from the strongest member of A, whose place in its class is not known, any
result. Otherwise the path at L stands. A path in block 0 has N copies
there and N-1 in block 1, and a path beyond lag 1,023 has N in block 1 and
in block 0 N-1 copies and its echo, so the larger sum is the path. The
classes in block 1 also hold any other path whose block lag lies in them;
its result lies elsewhere, and it moves no chosen member.

With one symbol, block 1 holds no copy of a block-0 path. Of a later path at
block lag u of block 1, block 0's window holds only a part, its prefix and
the start of its symbol: L - u + 72 samples at lag L from u on, against the
path's 1,024 - u at its own lag. At the lags u + mT, where the part lies in
step with the reference, it is the path's prefix echo, with an amplitude of
at most mT + 72 against the path's 1,024 - u - mT at the same lags of
block 1. At other lags it is out of step, and adds up to a sidelobe of about
L - u + 72 samples' power, which can still cross as a run of its own at a
high SNR. A path at L that holds more than that part could put there is a
separate path, however strong the later one is. With one symbol a move
therefore also needs, with::

    h = x(L) + x(L - D0)
    s = x(L + C) + x(L + C - D1)
    e = L - u + 72

for the result at lag r and u = r - C, that h is zero, or that s is above
zero, L is at least u and::

    lg(h) + 2 lg(1,024 - L) <= lg(s) + 2 lg(e) + 32

that is, the two lags of the path at L hold at most four times the power
that the result's echo could put there; or, for the second peak (see The
second run) where the first candidate's path lies at lag r1 of block 1, with
x1 = x(r1), u1 = r1 - 1,024 - o and e1 = L - u1 + 72, that x1 is above zero,
L is at least u1 and::

    lg(h) + 2 lg(1,024 - u1) <= lg(x1) + lg(e1) + 112

that is, the two lags hold at most 128 times the power of a sidelobe of the
first path's part (lags outside the profile hold zero). Else the path at L
stands. In 320 clean one-symbol paths of the model
(``model/sidelobe_ratio.py``, every comb, noise of 500 and 1,000 LSB rms),
the largest ratio of h to that power at a lag out of step is 11.5 with noise
of 500 and 66 with noise of 1,000 (a path at delay 2,087, whose own lag
holds 33 samples); the factor of 128 was set above the latter.

The second run
~~~~~~~~~~~~~~

The CFAR also keeps the peak of the second run of crossing lags. A path
that is found beyond it can hide a separate, earlier path behind its own
image or copy. If the first candidate's path lies at a profile lag (its
delay, less 72 from delay 1,096 on) beyond the second run's peak, and that
peak is not in the replica class of the path or of its image in the same
block, the second peak is judged as a candidate too, by the same rules,
copy rule included, with the first candidate's path as the later path of
the one-symbol test where it lies in block 1, and the earlier of the two
paths (the lower delay, the first on a tie) is reported.

The spine reads the profile once for each candidate's members, once for the
copy rule where it applies and once for the members of the lag that it
moves to. Where the copy rule applies to the first candidate and there is
a second run, the second peak's members are judged in the same read as the
first candidate's copy rule, whether or not the second peak is needed, so
an occasion takes one to five reads after the CFAR's. The products need
64 bits (x is at most 40 bits, F and E at most 22 bits).

What the rules cannot tell apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- With one butterfly unit (one block), the profile ends at lag 1,023, and
  the copy rule is not applied.
- The copy rule assumes that the occasion's first symbol is the first that
  the UE sends. If the UE sent the symbol before as well, the two counts are
  equal, and a path beyond lag 1,023 can be reported at its block-0 copy.
- Two paths exactly D apart, whose powers happen to match the image ratio,
  are taken as one path and its image.
- A weaker path within W + G lags before a stronger one lies among the
  stronger one's noise cells and can be masked or merged into its run, as
  in any cell-averaging CFAR.
- The CFAR compares each lag with its local mean only. At a high SNR the
  sidelobes of a strong path, about -30 dB with every subcarrier and about
  -13 dB for the truncated correlations of a comb-2 sequence, cross the
  threshold ahead of the path and are reported as paths. For one symbol,
  every subcarrier at 1,500 LSB rms and a path at delay 1,024 to 2,099
  (``model/edge_sweep.py``, 90 cases), the delay is reported in 78 cases
  with noise of 500 LSB rms per component, where the peak stands 1,400 to
  4,700 times over the mean noise, and in 88 with noise of 1,000. The
  misses looked at are sidelobes 18 to 27 dB below the peak. A block-0
  sidelobe that crosses as the second run and that the copy rule moves is
  reported at the strongest lag of its block-1 classes, which can be a
  sidelobe of the path before it (delay 1,400 of ``run_clean_path`` in the
  model's tests, seed 6,092, noise 500, reported at 1,356).
- A comb path is judged only while its own lag exceeds 4 F(v) / E(v) times
  the mean noise (about 41 for one symbol at delay 300). Below that its
  strongest replica is reported, mostly the one before it. With eight
  replicas the replica before a path lies within a factor of 1.2 to 1.7 of
  its image ratio, so noise can choose it.
- With a comb, two paths whose replicas interleave are judged in the
  candidate's classes only, and a path in another class is found only as a
  second run.
- A path whose own lag carries less than the noise (one symbol, d above
  about 1,000) is found from its image only where the image is the strongest
  member of its class.
- With prefixes that differ within the occasion (the slot's long prefix
  after one of the searched symbols), the rules take the offset of 72 and
  the images split between two offsets. A one-path case at delay 600 over
  two symbols before and after a long prefix reports 584.
- A block-0 path and a later path in the same class of block 1 are told
  apart where the block-0 path is the chosen member. Where its strongest
  replica is taken instead, the later path can move it (with one symbol
  only where the echo test lets the move stand). Where the later path's lag
  is L + C itself (delays 1,096 apart) and there are two or more symbols,
  the larger sum decides, as for one path and its copy, since the block-0
  path's own copies lie in block 1 as well. ``model/multipath_sweep.py``
  (40 cases in each family, a block-0 path 4 to 6 dB weaker, noise of
  1,000 LSB rms, comb 2, 4 or 8, one or two symbols): with the later path
  elsewhere in the class, 25 report the block-0 path, 5 the later path and
  10 a replica of the block-0 path (13 of the 15 misses with two symbols);
  with the later path at L + C, 34, 4 and 2 (4 of the 6 misses with two
  symbols, and in the other two the rules took another lag than the
  block-0 path before the copy rule). Its second-run family (a later path
  at 1,346 to 1,546 and an earlier one 25 to 45 samples before it, 3 to 6
  dB weaker, two to four symbols, noise of 1,200) reports the earlier path
  in all 40 cases.
- With one symbol, a block-0 path that holds no more than four times what
  the prefix echo of a later path could put at its lags is taken to be that
  echo and moved. At lag 298 without noise that is a path about 14 dB
  weaker than a later path at its copy lag; with paths at 298 and 1,394,
  one symbol and noise of 1,000, the move sets in between 14 and 18 dB
  (seeds 1 to 4 of the model's ``run_multipath``). Where the rules take a
  block-0 path's image as a path of its own (no member judged) and a later
  path lies 1,024 samples after the block-0 path, the later path's echo
  falls on that image, and the echo test can keep the image: with paths at
  298 (-5 dB) and 1,322, one symbol and noise of 1,000, lag 226 is
  reported for 3 of 24 seeds and 298 for the rest.
- With one symbol, a block-0 path found as the second run from the first
  path's block lag u1 on, and holding no more than 128 times a sidelobe of
  that path's part, is taken for such a sidelobe: a later path at its copy
  lag can move it. With u1 = 200 and L = 500 that is a block-0 path about
  11.5 dB or more below the first path.
- With one symbol, a path at delay 2,000 to 2,040 holds 1,024 - u, close to
  its echo's 72, at its own lag, so block 0's sum can be the larger one,
  no move is judged, and the echo is reported at d - 1,024 (for example
  delays 2,026 and 2,034 of ``run_clean_path`` in the model's tests, seeds
  6,033 and 6,040, noise of 1,000, reported at 1,002 and 1,010).

Long prefixes are 88 samples and fall on the first symbol of every 0.5 ms
slot (every 14 symbols at 30 kHz). The block takes them from
``smp_tuser[1]`` and assumes no pattern.

Reference writes
----------------

The core registers (``srs_regs``) write the reference store one word at a
time. ``commit_data`` follows the word that the ring node holds for the
open transfer while no word is held, so it holds a commit's word from the
cycle that the core carries the commit out. The core then sets
``ref_pending`` at the same edge as ``xfer_ack``. ``ref_pending`` is
``STATUS.REF_PENDING``. The write pulse ``commit`` is ``ref_pending`` in the
first cycle in which ``commit_blocked`` is low, one cycle long, and
``commit_address`` advances with it. ``commit_blocked`` is the OR of
``mbist_mode`` and the scheduler's ``multiply_left``, which is set when an
``ARM`` is carried out and cleared when the reference read of the
occasion's last block ends. An occasion therefore never sees a word change
under it.

``ref_pending`` clears once the pulse has reached the store while the core is
out of reset, so a pulse that meets the first cycle of a core reset leaves
the word held. Only the core reset and the synchronized ring reset low
together reset it, and the core reset returns ``commit_address`` to zero
when no word is held or when the ring reset is low as well. While ``ref_pending`` is set, the core does not carry
out a commit or a ``REF_ADDR`` write (``hold``), so that request's transfer
stays open. Every other request is carried out and leaves ``commit_data`` as
it is. The interface document gives the behaviour that software sees.

This is the design since release 1.2. In release 1.1 a commit was not
carried out while ``commit_blocked`` was high, and ``ref_pending`` marked
that wait.

Metal revision and held reports
-------------------------------

Release 1.5 made this change on the metal layers of release 1.4's spine, as
a patch. Release 1.6 folds it into ``rtl/`` as ordinary logic, with base
layers of its own. The ring node answers ``REVISION`` (index 0x002) with
``METAL_REVISION`` in bits 3:0, after the ``ID``, ``STATUS`` and
``REF_DATA`` decodes and after an open transfer's result. The node's
accept decode, not that order, keeps a ``REVISION`` request waiting while a
transfer is open, as the interface gives: only ``ID`` and ``STATUS`` reads
and the open transfer's repeat are accepted then, so the order of the two
cases is never seen (``tests/mutants/fold``). ``METAL_REVISION`` is 1 in release 1.6's base layers, which
keep release 1.5's function. ``STATUS`` bit 7 is ``report_held`` of the
spine, taken through ``g_status[7]`` like bits 1 to 6, and with no reset
like them. ``report_held`` is the report queue's register ``held``, which
takes ``(count != 0) | tail_held`` at every ``clk`` edge and clears with the
queue under the core reset: it is one cycle behind the held-report count of
the interface. Its D input loads the Q outputs of ``count`` and
``tail_held``, which start only paths inside the queue. Both flops are scan
flops in the spine's chains, as the other status sources and synchronizers
are. The release 1.5 plan ("Release 1.5 plan: revision and held reports")
gives how release 1.5 built the same logic from spare cells, and the
release 1.6 plan ("Release 1.6 plan: the 1,228.8 MHz grade") this release.

Clocks and gating
-----------------

``clk`` runs at 1,228.8 MHz (813.8 ps), 40 times the sample rate, in
release 1.6; release 1.5 and earlier run it at 1,105.92 MHz (904.2 ps). Each partition's clock passes one
clock gate at its clock pin, enabled by ``cg_en`` from a spine register beside
that pin. The enable is the OR of the occasion window, the reset hold, the
BIST run and a held reference word (``ref_pending``). A gate opens when an
occasion is armed, before the ``OP_ARM`` command and the first sample reach
the partition, and closes only after a cycle in which every partition input
and output carries idle values. The report output, its queue, the sample input
and the symbol tracking run on the ungated clock. Every macro clock pin has
its own clock gate, opened by that macro's access enable.

The spine's CFAR has a clock gate of its own. It opens with ``profile_start``
and stays open while the summed profile streams in and the search runs, then
127 more cycles, so that every delay line has taken zeros again (the last lag
leaves them 48 cycles after it enters). After reset it opens for as long, to
flush the lines. Between occasions the CFAR's registers hold their values.
Scan shift passes the gate by ``test_mode``.

Memory BIST
-----------

Each partition has one controller for its 14 macros and the spine one for its
two. A controller sweeps 256 addresses with March C- (ascending write 0;
ascending read 0 and write 1; ascending read 1 and write 0; descending read 0
and write 1; descending read 1 and write 0; read 0), once with a solid and
once with a checkerboard background, one operation a cycle. Register-file
collars act only on the lower 128 addresses, which keeps the element order
for them. A collar compares each read with the expected word and keeps a
sticky fail bit.

The spine's sequencer (``srs_bist_seq``) starts a run when it takes
``start_request`` in its idle state with ``mbist_mode`` high and no occasion
busy; call that ``clk`` edge the accepting edge. The sequencer then counts
``settle`` up from zero while the partition gates open, and raises every
controller's start (``part_bist_start`` of all four partitions and
``spine_start``) together at the third ``clk`` edge after the accepting edge,
for exactly one cycle. It raises no start at any other time of the run.

RTL freeze
----------

The RTL is frozen at commit e7f00af. From there on, an RTL change needs a
reason from a report, a review finding or a failing test, written in its
commit message.
Commit d336049 changed the spine for the design review's cases S1 to S4
and the review of their rules (L1 to L13), and the partition's netlist
stayed the same byte for byte.
Release 1.2 changes ``srs_regs`` for the finding recorded in the release
1.2 plan ("Release 1.2 plan: a held reference commit"), in which a commit during an occasion
closed the register path until the occasion's last multiply. The partition
is unchanged.
Release 1.5 changes ``srs_ring_node``, ``srs_report`` and ``srs_spine`` as a
patch (``eco/rtl.patch``) for the change that the release 1.5 plan gives: a
``REVISION`` register and the ``STATUS.REPORT_HELD`` bit, built from spare
cells on the metal layers of release 1.4. In release 1.5, ``rtl/`` stayed release 1.4, and the
partition was unchanged.
Release 1.6 folds that patch into ``rtl/`` and gives the ``held`` register
the core reset of the report queue; the partition is unchanged. Release 1.6
makes no RTL change for speed: the release 1.6 plan gives the paths and
fixes.

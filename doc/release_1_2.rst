Release 1.2 plan: a held reference commit
=========================================

Release 1.2 is a functional change of the spine, made as an ECO on the
routed top of release 1.1. This document is the change's plan: the finding,
the new behaviour at the ring, the design change, how it is tested and how
the layout is changed. The interface document, as changed for release 1.2,
gives the behaviour that software sees.

The finding
-----------

In release 1.1 (interface document, sections Register ring and Reference
spectrum; ``srs_regs.sv``, signal ``hold``) a ``REF_COMMIT`` that arrives
while the reference is locked keeps the ring's one transfer to the core open
until the lock ends. The reference is locked while an armed or running
occasion still has a multiply to do, and while ``mbist_mode`` is high. While
a transfer is open, every request except a read of ``ID`` or ``STATUS``
leaves unaccepted, ``REF_DATA0`` to ``REF_DATA7`` included.

Failing case: arm an occasion of four symbols; one symbol later write
``REF_ADDR``, ``REF_DATA0`` to ``REF_DATA7`` and ``REF_COMMIT`` for the next
occasion's reference; then read ``DROP_COUNT``, write ``TAG`` and
``SYMBOLS`` for the next occasion and write ``CTRL.CLEAR_OVERFLOW``. In 1.1
none of these is accepted until the occasion's last multiply, for most of
the occasion, although the interface allows settings writes while an
occasion is armed. During a BIST run the same commit closes the path until
``mbist_mode`` falls, so ``MBIST_FAIL0`` to ``MBIST_FAIL3`` cannot be read.

Behaviour in release 1.2
------------------------

1. Every ``REF_COMMIT`` is carried out at once on the ring, locked or not.
   The core keeps the word (``REF_DATA0`` to ``REF_DATA7`` as they were when
   the commit's transfer started) and its address (``REF_ADDR``), sets
   ``REF_PENDING`` and acknowledges the transfer; the repeat of the commit is
   then accepted like any other core request. The word is written in the
   first core cycle in which the reference is not locked, and ``REF_ADDR``
   advances then. An occasion still uses the reference as it was when its
   first multiply began.
2. While a word is held, a further ``REF_COMMIT`` and a write of
   ``REF_ADDR`` wait: their transfer stays open, and their repeats leave
   unaccepted, until the held word is written. Then the waiting request is
   carried out: a further commit is held (and written at once if the
   reference is not locked), in the order the commits were sent. While that
   one request waits, the ring's one transfer is open, so other core
   requests wait behind it, as for any open transfer.
3. Every other request is carried out as usual while a word is held: the
   ring registers (``REF_DATA0`` to ``REF_DATA7`` included, which may be
   loaded with the next word), settings reads and writes, ``DROP_COUNT``,
   ``MBIST_FAIL0`` to ``MBIST_FAIL3`` and every ``CTRL`` bit.
4. A read of ``REF_ADDR`` while a word is held returns the held word's
   address; after the write it returns that address plus one (modulo 512).
5. ``STATUS.REF_PENDING`` is set while a word is held and not yet written.
   The core sets it in the same ``clk`` edge as the acknowledge of the
   commit's transfer. Both leave the core from a flop and cross to
   ``ring_clk`` through a two-flop synchronizer each. The ring node accepts
   the repeat of a core request only in the ``ring_clk`` cycle after its
   synchronizer shows the acknowledge (the node's ``complete`` flag), and a
   later ``STATUS`` read is taken at least one cycle after that. Two
   synchronizers whose inputs change in the same ``clk`` cycle resolve at
   most one ``ring_clk`` cycle apart, so ``REF_PENDING`` shows in every
   ``STATUS`` read that the ring takes after the commit's acceptance, as
   long as the word is held. It may still read high for up to three
   ``ring_clk`` cycles after the write.
6. Resets. A ring reset alone leaves a held word held, and it is written
   when the lock ends; the ring side of an open transfer is dropped as in
   1.1. A core reset alone also keeps a held word and its address: the core
   writes it in the first cycle after the core reset ends in which the
   reference is not locked, and ``REF_ADDR`` keeps the held word's address
   through that reset instead of returning to zero. A word whose write pulse
   meets the first cycle of a core reset stays held and is written after
   the reset. A word whose write falls in the first cycles of a core reset
   is either written before the reset takes hold, and ``REF_ADDR`` then
   returns to zero, or held through it and written after it, with
   ``REF_ADDR`` advancing then; read or write ``REF_ADDR`` after any reset.
   Only the two resets low together (as at power-up) drop a held
   word, together with every other state of the block; software that
   drives both resets knows that it did. A request that the ring had not
   yet accepted is dropped by either reset as in 1.1. A commit that the
   core carried out before the reset but the ring never accepted is held
   all the same, so send an interrupted word again in the order
   ``REF_ADDR``, ``REF_DATA0`` to ``REF_DATA7``, ``REF_COMMIT``; the
   ``REF_ADDR`` write waits for a held word, so the word lands once at its
   address.
7. The first access after each reset ends behaves as in 1.1: the ring
   refuses requests until both resets have ended and the core's reset has
   crossed, and then a ``REF_ADDR`` read returns the held word's address if
   it is still held (``mbist_mode`` still high), else the address after it.

What release 1.1 did
--------------------

A commit that found the reference locked stayed unaccepted until the lock
ended, ``REF_PENDING`` showed the waiting commit, and every other core
register access was refused meanwhile. A core reset dropped a waiting
commit, which had not been accepted. An unlocked commit was written in the
cycle after the core carried it out; in 1.2 it goes through the held state
too and is written one core cycle later.

Design change
-------------

The change is confined to the core registers (``srs_regs``); the ring node,
the reference store and the partition are unchanged.

- ``ref_pending`` becomes the held-word flag. It is set when the core
  carries out a commit (``act & is_commit``), and cleared at the edge where
  the reference store takes the write pulse, that is when ``ref_pending``,
  ``commit`` and the core reset's release (``rst_n``, the synchronous
  ``unit_rst_n``) are all high in one cycle. It is reset only when the core
  reset and the synchronized ring reset are both low.
- ``commit`` (the write pulse) is ``ref_pending & ~commit & ~locked``
  registered, with ``locked`` the 1.1 signal (``multiply_left |
  mbist_mode``), and is cleared by the core reset. A word is therefore
  written three ``clk`` edges after the core carries its commit out (two for
  the pulse, one for the store's write register) when the reference is not
  locked. The store's write register takes the pulse on the same edge and
  under the same synchronous reset as the clear of ``ref_pending`` and the
  advance of ``commit_address``, so the three happen together or not at all.
- ``commit_data`` follows the ring node's word in every cycle in which a
  transfer is open and not yet acknowledged and no word is held, so it holds
  a commit's word from the cycle that the core carries the commit out, and
  requests that pass a held word leave it as it is. The ring node holds the
  word until the acknowledge returns, as in 1.1. The enable uses no decode of
  the index, which keeps it short (a first layout with the enable decoded
  missed the clock by 33 ps on the 128 data registers).
- ``hold`` (a request that waits) is a commit or a ``REF_ADDR`` write while
  ``ref_pending`` is set. A waiting request is carried out from the cycle
  after ``ref_pending`` clears, so a waiting ``REF_ADDR`` write always lands
  after the advance.
- ``commit_address`` is reset by the core reset when no word is held, or
  when the synchronized ring reset is low too, so that both resets together
  drop the word and clear the address in the same cycle.

No register is added or removed, so the scan chains and the clock tree keep
their sinks. The registers whose next state changes are ``ref_pending``,
``commit``, ``commit_data`` (its enable), ``commit_address``, ``xfer_ack``,
the settings and control pulses that depend on ``act``, and
``xfer_read_data``.

Tests
-----

The bench changes are a patch in ``eco/`` applied to a copy of the bench.
The failing case above runs first against the 1.1 RTL, where it must fail,
then on the patched RTL. Further runs: a held commit followed by every other
kind of request; a second ``REF_COMMIT`` and a ``REF_ADDR`` write while a
word is held; a held commit across an occasion's end, bit exact against the
model for both occasions; a held commit during a BIST run; a core reset and
a ring reset while a word is held, each alone, in mid-traffic and with an
access in the first cycle after the reset ends; a commit in the cycle that
the lock ends. An assertion holds ``REF_PENDING`` high whenever a held word
is not yet written. The bench measures the longest time that the register
path stays closed during an occasion, on 1.1 and on 1.2.

Layout change
-------------

A scripted stage reads 1.1's final top database as ``make`` rebuilds it,
brings in the changed registers' fan-in cones from the synthesized patched
RTL, removes the gates left without loads, places the new cells in free
sites beside the logic they serve with every other cell fixed, routes the
touched nets, fills, and writes the final database, DEF, GDS and the top's
views. Its sign-off configuration (``srs_top_eco``) holds the top's limits,
a ``[frozen]`` table that starts from 1.1's final top and goals on the cells
added, removed and moved and on the nets rerouted.

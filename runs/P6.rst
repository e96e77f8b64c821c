P6: collar RTL and the test controls
====================================

Run P6 rebuilt the partition from the RTL with the new memory collars
(23,984 cells, 3,624 registers), with detailed placement's repair told to
buffer the ports under case analysis as well. The partition became 4.1 um
narrower (100.818 um), and its chains hold at most 227 flops.

That repair gave ``scan_en`` a tree, but not ``test_mode``:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed
           fail slew/func/SS: 40 pins over; worst u_accum.g_macro[0].u_sram.u_clock_gate.u_icg/SE 0.5714 ns (at most 0.32)

The timer priced no wire on the constant net at all (0 fF of wire for 39
loads spread over the whole partition), so the repair saw no violation.
Detailed placement now lifts the case analysis from ``scan_en``,
``test_mode`` and ``mbist_mode`` for the port buffers and the repair, and
then reads the modes' constraints again. In a trial on the same placement
the ``test_mode`` net then split into 31 buffered nets.

Every other check of the flow passed, the RTL checks among them. The
``mbist`` bench run failed on both netlists, in the case that puts a stuck
bit into one macro chosen by the end of its instance path. The sign-off's
netlist simulation names that macro ``\u_u_ring.g_macro[2].u_sram.u_macro``,
so the path never matches, no fault is planted and no fail bit rises. The
RTL run of the same bench passes, and so do the netlist runs of the cases
that put a fault into every macro.

.. code-block:: text

   mbist: BIST with a fault in macro 16 at word 165 bit 108: done after 5166 cycles, fail bits 0000 0000 0000 0000, STATUS 0048
   mbist: ERROR fault in u_part_ne.u_ring.g_macro[2].u_sram.u_macro: MBIST_FAIL1 reads 0000, expected 0001

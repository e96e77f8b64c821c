S1: butterfly units against the cell estimate
=============================================

The partition was synthesized with the project's script at 1, 2 and 4
butterfly units, from the same RTL, at the SS corner with the ``func``
constraints. Only the package's ``BFLY_UNITS`` and the block schedule values
that follow from it differed. Three units are not supported, because a stage
of 1,024 butterflies and a reference beat would both split across cycles.

=========== ======== ============ ================ ==================
Units       Cells    Area (um2)   Block (cycles)   Lags a symbol
=========== ======== ============ ================ ==================
1           17,361   12,862       25,255           1,024
2           23,984   13,768       12,967           2,048
4           40,022   15,941       6,823            2,048
=========== ======== ============ ================ ==================

The area includes the 14 macros. The estimate is 24,000 cells a partition,
so ``BFLY_UNITS`` stays at 2. A symbol's search is then two blocks, 25,934
cycles, against the 39,456 cycles of a symbol. With one unit the block would
search only 1,024 lags, and with four it would take two thirds more cells for
a search that already fits.

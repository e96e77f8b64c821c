P1: partition keep-outs too wide for the outline
================================================

The first partition run on the full RTL stopped in global placement:

.. code-block:: text

   floorplan: cells 3945.9 um2, macros 10674.0 um2, core 104.868 x 172.800 um
   floorplan: channel io      x    0.000 width   6.966
   floorplan: channel fft     x   36.386 width  15.390
   floorplan: channel window  x   81.196 width   5.562

Global placement then refused its target density of 0.65 as too low for the
free area that was left.

The outline follows the rule of 53% over the core less the macros, and each
macro had a 1.08 um keep-out on every side, with two keep-outs between
neighbouring macro columns and between stacked banks. The keep-outs took about
a third of the free area, so the rows that were left were over 85% full.

The keep-out was cut to 0.54 um (two rows), macro columns side by side and
stacked banks now share one keep-out, and the placement density is set a
fixed margin of 0.10 above what the cells need in the rows that are left,
instead of a fixed 0.65.

=================== ========= =========
Figure              P1        P2
=================== ========= =========
Keep-out            1.08 um   0.54 um
IO channel          6.966 um  8.532 um
FFT channel         15.390 um 18.792 um
Window channel      5.562 um  6.858 um
Cells in the rows   over 85%  60.6%
=================== ========= =========

Nothing past the floorplan was checked in this run.

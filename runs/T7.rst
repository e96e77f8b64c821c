T7: first whole sign-off of the top
===================================

Run T7 is the top of run T6 with the views of run P7, the bumps written as
the drop analysis's feed points, and one more repair on extracted wires
after detailed routing, which took fast-corner hold on the ring's input
paths from +1.52 ps to +13.09 ps (652 hold buffers). Its whole sign-off
failed on seven checks:

.. code-block:: text

   FAIL  crossings    fail unlisted/func: 180 crossings with no [[crossing]] entry
   FAIL  ir           fail drop/VSS: 1.6593 % (at most 1.5), 11.6 mV at u_part_se (187.245, 84.78)
   FAIL  drc          fail rule/M4.W.3: 2528 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   FAIL  gatesim      %Error: srs_accum.sv:366: Assertion failed in srs_tb.dut.u_u_part_nw.u_accum: profile readout overlaps accumulation
   FAIL  levels       fail srs_part: build/signoff/srs_part/report.json says FAIL

**Crossings.** The top's configuration now lists them: the status, request
and acknowledge levels through two-flop synchronizers, the two reset pins
through their reset synchronizers, each domain's synchronized reset into the
other, and the held request fields and read data, which the receiving side
takes only once the synchronized request or acknowledge shows. A run of the
crossings check alone then passed 10 of 10.

**Drop.** The worst point is the centre of each partition, where the drop
analysis feeds the partition's current, and the M8 and M9 straps carry most
of the lateral current at 0.4 ohm a square. M8 went from 1.6 um at 10 um to
1.9 um at 8 um, and M9 from 1.6 um at 8 um to 1.9 um at 6.4 um, under the
kit's largest width of 2 um. A trial of the power and drop checks on that
mesh read 1.10% on VDD and 1.44% on VSS.

**DRC.** Every marker was an M4 pad 0.12 um wide and 0.096 um tall, of the
two-cut via array that the power grid put on each crossing of a macro's M4
rail (0.096 um tall) and an M5 strap. The macros have no layout, so the pad
stands alone, and its height is four times M4's least width. The DRC of run
P7 had not met one, because it runs on 40 of the partition's 198 windows.
Both grids now join the macros' rails with the kit's single-cut via, whose
M4 pad is one least width tall.

**Netlist simulation.** The assertion fires at 0 ns, from the random start
that the netlist runs begin with, inside the partitions, which the top
simulates as RTL. It is the RTL's, not the layout's.

============================ ============ ============
Figure                       T7           trial mesh
============================ ============ ============
Drop on VDD                  1.48%        1.10%
Drop on VSS                  1.66%        1.44%
Power on the workload        310.6 mW     310.9 mW
============================ ============ ============

Setup passed at +8.96 ps and hold at +12.82 ps, by the partition's views as
given. The worst setup path in func and mbist runs from a partition's scan
output to the top's scan output, which ``test_mode`` holds low there; the
partition's one view keeps that arc in every mode.

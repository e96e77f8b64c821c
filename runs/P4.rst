P4: committed partition RTL, macro pins beside the tracks
=========================================================

Run P4 took the committed partition RTL (24,505 cells, 4,716 registers after
synthesis) through routing. Its first try ended detailed routing with 1,264
violations, all on M4 at the pin edges of the FFT bank columns, between
signal wires and the ends of the banks' own M4 supply rails:

Extraction then found nets touching the supply. Each macro pin is 0.024 um wide at the macro's edge, and the rails end
0.024 um inside it. Where an M5 track runs over the pin, the router drops a
via onto the pin and its M4 cover reaches the rail ends. Putting the pins on
the M5 tracks made it worse (2,886 violations, now at both bank columns).
The floorplan now puts an M5 track half a pitch outside each macro's pin
edge, so the router enters every pin on M4 from outside the macro, and
detailed routing ended clean.

================================ ============== ===========
Figure                           first try      P4
================================ ============== ===========
Bank 0 to 3 x (MY)               26.406 um      26.392 um
Bank 4 to 7 x (R0)               54.702 um      54.696 um
Router violations left           1,264          0
func and mbist setup, extracted  --             +16.76 ps
Hold, extracted                  --             +23.61 ps
================================ ============== ===========

Before shift joined the layout's modes, the placed partition missed by
40.5 ps, within 5% of the period, on a path for the RTL owners:

============ ==========================================================
Start        ``u_fft.gen_unit[0].u_bfly.u_cmul.yi[3]``
End          ``u_fft.gen_unit[0].u_bfly.u_cmul.ii[0][22]``
Cells        21, 11 of them FAx1
Arrival      877.2 ps against 836.7 ps required
============ ==========================================================

The final run of P4 also times shift in every layout stage, so that a
constraint of that mode which matches nothing stops the flow through
placement too. It placed with +8.68 ps (the same path family, repaired in
placement this time), +33.01 ps after the tree and +16.76 ps routed, in func
and mbist alike; hold after the tree was +12.20 ps and +23.61 ps routed, in
all three modes. The tree had a latency of 305 to 323 ps and a skew of
18 ps. Cell area grew from 3,949 um\ :sup:`2` (scan netlist) to
4,246 um\ :sup:`2` routed; 8,305 of the 27,611 cells are LVT (30%) and none
is SLVT. The floorplan check passed with 52.95% and 16 chains of at most 295
flops. All figures are at the slow corner only; the fast corner is not run.

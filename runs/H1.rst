H1: stand-alone hand-off constraints against the project's
===========================================================

The project's port constraints take each port delay from the mean clock
arrival of the level's registers, through the sign-off command's helper, so
a timer without that helper cannot read them. ``scripts/handoff_sdc.tcl``
writes one constraints file for each level, mode and corner with every value
resolved to a number: it reads the project's constraints behind the built
tree as sign-off does, writes them back with ``write_sdc``, and replaces each
reference register by its arrival at that corner (the late arrival in each
``-max`` delay, the early one in each ``-min``, with
``-network_latency_included``). The arrival differs by corner (the
partition's ``clk`` reference at 303.8 ps at SS and 163.7 ps at FF), so
there are 18 files, not six.

This run checked them on the layouts of runs P10 and T10 (commit 2352dd5
with the scripts of commit ca3434d): each level, mode and corner was timed
twice on the hand-off folder's netlist, parasitics and Liberty, once in
openroad with the project's constraints and once in sta with only the
hand-off file, and the worst setup and hold slack and the slack at every
port were compared (``make handoff-sdc-check``).

.. code-block:: text

   level     mode   corner setup project setup hand-off hold project hold hand-off ports worst port diff  verdict
   srs_part  func   SS           30.6253        30.6253      18.0408       18.0408   218          0.0001  PASS
   srs_part  func   FF          287.1841       287.1841       9.6290        9.6290   218          0.0002  PASS
   srs_part  shift  SS         5547.8435      5547.8431      18.0408       18.0408   218          0.0010  PASS
   srs_top   func   SS           16.0484        16.0484      41.5727       41.5727   434          0.0005  PASS
   srs_top   func   FF          195.7753       195.7753      14.9779       14.9779   434          0.0005  PASS
   srs_top   shift  FF         5603.8618      5603.8614      14.9779       14.9779   434          0.0010  PASS
   18 passed, 0 failed (tolerance 0.5 ps)

The largest gap anywhere was 0.001 ps, the rounding of the written delays.
The slacks are those of the flow's own parasitics, which the hand-off folder
holds, so they differ from sign-off's (30.6 against 37.2 ps at the
partition, 16.05 against 17.21 ps at the top).

Seen failing once: a copy of ``srs_part_func_SS.sdc`` with the
``smp_valid`` ``-max`` delay raised by 1 ps left the worst slacks alone, and
the port comparison failed on it (``FAIL setup at smp_valid: 181.8489
against 180.8490``, exit 1). A missing figure file fails with "cannot
compare".

Findings
--------

- With the kit's own Liberty, OpenSTA stops the clock at every clock gate
  whose scan enable is held high, so in shift the registers behind them go
  untimed. The first shift files came out 256 to 304 ps early, and the check
  still passed, because both sessions erred alike. Sign-off reads copies of
  the SEQ libraries without the arc's condition; the make rules now make the
  same copies, both scripts read them, and each file's header tells you to
  do the same.
- OpenSTA takes a reference pin's late arrival for an output's ``-max``
  delay and its early arrival for ``-min``, the optimistic reading by the
  spread (48.0 ps at the partition, 70.2 ps at the top, SS). The hand-off
  files keep that reading, because it is what sign-off judged. Under the
  usual reading the worst output setup would be 104.5 ps at the partition
  and 14.1 ps at the top, both positive on these layouts.
- Recovery, removal and clock-gating checks are timer settings that SDC
  cannot carry. Both sessions turn them on, and the header asks you to.

The check runs again in every ``make signoff``, on what it built; the
release record gives that run's table.

R4: release 1.2, make signoff ECO=1 from a clean checkout with the release bars
===============================================================================

Run R4 is ``make signoff ECO=1 SIGNOFF_FLAGS=--release TOOL_THREADS=8`` in a
fresh clone of commit 9da4fc8, with an empty build folder, on 15 cores (81
minutes, exit 0). It rebuilt the partition and release 1.1's top to GDS and
views from 1.1's unchanged RTL and scripts, applied the patches of ``eco/``
to a copy of the sources, ran the ECO stages on 1.1's final top, gathered
the hand-off views from the ECO's top, signed off the partition and then
``srs_top_eco``, both with the release bars, checked the power feed points
and the ECO's excepted gates, ran the project's own checks on the ECO's
top, timed the hand-off constraints against the project's, checked the
budgets table, and printed the SHA-256 of the final layouts.

.. code-block:: text

   SIGNOFF PASS srs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   power sources: PASS: [power] sources in signoff/srs_top_eco.toml equal build/srs_top/power_sources.toml, VDD 396, VSS 396
   SIGNOFF PASS srs_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   eco except: PASS, the 20 removed gates are listed
   checks passed
   18 passed, 0 failed (tolerance 0.5 ps)
   budgets: PASS, doc/budgets.rst is current

Both record checks passed (17 of 17 for the partition, 19 of 19 for
``srs_top_eco`` against run E1). The ECO's frozen check and goals passed:
42 cells added, 20 removed, 0 resized, 0 moved, 179 nets rerouted.

The own checks on the ECO's top: flat timing 13 of 13 (+34.64 ps setup at
the slow corner, +10.00 ps hold at the fast corner, every mode;
``rpt_tready`` reaches only the 68 registers of the output stage, +49.67 ps),
scan shift 82 of 82 chains, targets 8 of 8, idle power 8.4% (4.781 of
56.857 mW), partition clock pins 239.8, 239.7, 238.6 and 238.5 ps late at SS
(spread 1.4 ps at SS, 1.3 ps at FF).

An earlier start of this run, on commit 577c143, stopped after 1 minute at
the top's floorplan: the ECO's sign-off asked for 1.1's top before the
partition's views existed. Commit 9da4fc8 builds the partition first.

The partition's files and 1.1's top DEF equal those of release 1.1 (run R3),
which shows that 1.1 still rebuilds, and the ECO's files equal those of run
E1, made in the working build:

============================== ==================================================================
File                           SHA-256
============================== ==================================================================
``srs_part/final`` DEF         fbaf8d66a8354af140e9dfbdb9e8b7b9bcc859f115185c84c6557891ec7afeb8
``srs_part/final`` GDS         18cdcf9e5ee459be4a6eb244295acef2b7d52271d813af9de3d0a6196a8df72a
``srs_top/final`` DEF (1.1)    c7c2686b733d6791b61b89dc809026cad47f92ebff91b5a0e16d63fc82f37fcf
``srs_top_eco/final`` DEF      b439ffc1eda95cad7a3342aba1ccc6acefe13b5347095c77bc8ad6f69c172b6c
``srs_top_eco/final`` GDS      48d99b30e78908c3a2cbd0c971433089921b2f93c437806cc6bbe94a3ea1aace
============================== ==================================================================

The bench runs took 48 s (partition) and 58 s (``srs_top_eco``) in all,
over the 40 s that the sign-off asks for; it only notes this. Not run in R4: the benches of 1.1's own top
(CI runs them), and the sign-off of ``srs_top``, which release 1.2 replaces.

Release 1.2: the speed grade, and the released layouts rebuilt
==============================================================

One command ran in a clean clone of commit ef1080f, beside /work's other checkouts, with an empty
build folder and an empty HOME:

.. code-block:: text

   make release SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8

It built the compact from synthesis to routing, the speed grade's two rounds at 600 ps, their GDS and
views, and signed off signoff/scutum_spgemm_compact600.toml with sign-off's release bars. Our own
checks of the speed grade ran beside the sign-off, and beside the speed grade's build the base and
ECO round 1 were built from synthesis to their routed DEFs. It took 1 h 52 min, and the machine's
available memory fell to 16.1 GB of 47 GB at its lowest, during the builds and our checks, with one
sign-off running.

A first attempt at commit a20d80c stopped within a minute: its two makes stamped the memories'
Liberty copies at the same moment and raced on one temporary file. Stamps now write a temporary file
of their own (ef1080f), and nothing else changed before the second attempt.

Results
-------

.. code-block:: text

   SIGNOFF PASS scutum_spgemm_compact600: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make eco-own-checks: every check passed
   build/pnr/5_route.def: OK
   build/eco1/5_route.def: OK
   build/compact/pnr/5_route.def: OK
   check-released failed the changed layout, as it must
   make release: every check passed

The routed DEFs, by sha256:

.. list-table::
   :header-rows: 1

   * - Layout
     - This run
     - Release 1.1 (run 23)
   * - base, build/pnr/5_route.def
     - d4680d654436fd67...
     - d4680d654436fd67..., equal
   * - ECO round 1, build/eco1/5_route.def
     - c47266c5028213b8...
     - c47266c5028213b8..., equal
   * - compact, build/compact/pnr/5_route.def
     - 35039019f5b6842f...
     - 35039019f5b6842f..., equal
   * - speed grade round 2, build/compact600/eco2/5_route.def
     - 186dfc5bcfb68837...
     - run 26's, equal

The base, ECO round 1 and the compact were not signed off again. Their sign-offs are those of run 23,
since their configurations, limits and layouts are unchanged: the three routed DEFs equal release
1.1's byte for byte, and none of their sign-off configurations changed since 8c04d54.

Our own checks of the speed grade, all passed: equivalence of round 2's netlist with the RTL,
check-frozen against the compact (0 differences, and its failing case fails with 7), the routed-layout
gate at 600 ps (0 failed), the SLVT share (13.2%), the scan shift simulation (16 of 16 chains), the
four-state run, the layout timed at 625 and 652 ps (no failing endpoint), and the abstract against
the compact's (0 differences; its failing case fails with 3).

The record check passed all 18 of its items, and every one of the report's 100 figures equals run
26's but the RTL simulation's run time, so the figures of run 26 are this run's: setup +7.3 ps at SS,
+89.4 at TT and +133.0 at FF, hold +21.9, +13.3 and +7.6 ps, shift setup +2207.3 ps, 427 cells added
or moved, mean clock arrivals within 0.1 ps of the compact's, 196.7 mW, IR drop 1.23%, DRC 0 in the
default draw of windows, LVS and routing clean, equivalent, gate-level simulation 24 of 24.

Not checked: DRC outside the default draw of windows; a whole make signoff of all four
configurations (about 6 hours) was not run.

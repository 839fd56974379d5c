Release 1.1: make signoff of all three configurations from a clean checkout
==========================================================================

Commit 8c04d54 was cloned into an empty folder, with an empty build/ and an empty HOME, and the three
configurations were built and signed off by one command, with sign-off's release bars:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7

That command synthesized the frozen RTL at 652 ps and laid the base out to GDS, wrote its views, ran
sign-off whole on the base configuration and every check of our own, then ran ECO round 1 at 625 ps on
the base's routed database, its GDS and views, sign-off whole on the ECO configuration and the ECO's own
checks. Beside them, the compact was synthesized at 625 ps, laid out to GDS, given its views, timed at
652 ps, signed off whole on its own configuration and put through its own checks. Each sign-off is
``signoff run --release`` with its own output folder, and compares its figures with runs/signoff.csv
(the compact's record was written by run 21). Two sign-offs ran side by side at -j 7 each.

The command took 4 hours 11 minutes of wall time on 15 cores (23:38 to 03:49). Free memory fell to
2.3 GB of 47 GB at its lowest, while the base's and the compact's sign-offs both ran; the sign-off
process itself held about 9 GB in each. It ended as follows:

.. code-block:: text

   SIGNOFF PASS scutum_spgemm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff-base: every check passed
   SIGNOFF PASS scutum_spgemm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff-eco: every check passed
   make signoff-revisions: both revisions passed
   SIGNOFF PASS scutum_spgemm_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff-layout: every check passed
   make signoff: every configuration passed

The routed DEFs are identical, byte for byte, to those of earlier builds: the base's and the ECO
revision's to release 1.0's (sha256 d4680d654436fd67... and c47266c5028213b8..., as in run 22), and
the compact's to run 21's (35039019f5b6842f...). The record check of each configuration found every
recorded figure equal to runs/signoff.csv. The base's and the compact's sign-off reports were also
compared figure by figure with those of runs 22 and 21 (93 figures each): all equal but the RTL
simulation's run time. No report of the ECO revision's earlier runs was kept; its slack, clock,
power, IR and ECO figures were read from this run's report and equal those that the README gives.

Base revision, 652 ps
---------------------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 2234 s
   PASS  power        4 of 4 items passed, 2858 s
   PASS  gatesim      24 of 24 items passed, 2876 s
   PASS  ir           2 of 2 items passed, 3556 s
   PASS  drc          3 of 3 items passed, 4273 s
           note: the deck ran on 138 of the die's 690 windows; --seed draws others
           note: 169516 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 6637 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS scutum_spgemm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO revision, 625 ps
--------------------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 2116 s
   PASS  gatesim      24 of 24 items passed, 2402 s
   PASS  power        4 of 4 items passed, 2696 s
   PASS  ir           2 of 2 items passed, 3204 s
   PASS  drc          3 of 3 items passed, 4062 s
           note: the deck ran on 138 of the die's 690 windows; --seed draws others
           note: 169529 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 7042 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS scutum_spgemm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

This is the ECO revision's release sign-off that run 22 did not finish.

Compact, 625 ps
---------------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1916 s
   PASS  power        4 of 4 items passed, 2458 s
   PASS  gatesim      24 of 24 items passed, 2963 s
   PASS  ir           2 of 2 items passed, 3538 s
   PASS  routing      6 of 6 items passed, 4486 s
   PASS  drc          3 of 3 items passed, 4831 s
           note: the deck ran on 128 of the die's 638 windows; --seed draws others
           note: 167050 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS scutum_spgemm_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against run 21 the record check counts here (28 checks there, 29 here). The routed compact timed at
652 ps in the same command (make compact-timing-652, the flow's timer, func and shift at SS and FF):
0 failing endpoints, setup +15.5 ps at SS on core_clk, hold +7.5 ps at FF.

Our own checks
--------------

Every one passed in the same command, for each configuration: check-model (50 tests), xprop,
check-floorplan (0 failed; the compact with its own targets) and its failing case, eq (EQUIVALENT),
check-scan (16 of 16 chains) and check-scan-fails (exactly 3 chains), check-route (0 failed) and
check-route-fails (11 failed), check-vt (SLVT 10.4% base, 13.2% compact) and its two failing cases,
check-views-fails (pins and arcs), the views' own check at each corner; for the ECO revision eco-eq
(EQUIVALENT), check-frozen (0 differences) and its failing case (7 differences), eco-check-route,
eco-check-vt (10.3%) and eco-check-scan (16 of 16).

Figures
-------

Every figure equals the record; the table repeats them.

.. list-table:: Figures of this run
   :header-rows: 1

   * - Figure
     - base, 652 ps
     - ECO round 1, 625 ps
     - compact, 625 ps
   * - setup, func SS / TT / FF
     - +20.2 / +111.7 / +159.9 ps
     - +8.9 / +98.5 / +145.1 ps
     - +16.9 / +104.8 / +144.0 ps
   * - hold, func SS / TT / FF
     - +22.1 / +13.1 / +1.9 ps
     - +24.9 / +15.2 / +8.1 ps
     - +21.9 / +12.8 / +7.6 ps
   * - shift mode: setup SS, hold FF
     - +2108.8 / +1.9 ps
     - +2108.8 / +8.1 ps
     - +2164.0 / +7.6 ps
   * - clock skew, port skew, slew at TT
     - 22.3, 6.2, 34.3 ps
     - 22.3, 6.2, 34.3 ps
     - 24.2, 10.4, 27.1 ps
   * - router violations, DRC, stock markers not judged, LVS
     - 0, 0, 169,516, pass
     - 0, 0, 169,529, pass
     - 0, 0, 167,050, pass
   * - IR drop
     - 0.97%
     - 1.00%
     - 1.21%
   * - power (estimate)
     - 185.9 mW
     - 188.6 mW
     - 193.6 mW
   * - die, placed standard cells, SLVT share
     - 67,122.5 um2, 99,822, 10.4%
     - the same die, 100,305, 10.3%
     - 60,049.8 um2, 100,650, 13.2%

Further DRC draws of the compact
--------------------------------

Beside the release run, in the working build of the same layout (routed DEF equal to this run's),
sign-off's DRC alone ran on three further draws of the compact's windows:

.. code-block:: text

   signoff run signoff/scutum_spgemm_compact.toml --only drc --seed 7
   PASS  drc          3 of 3 items passed, 2604 s
           note: the deck ran on 128 of the die's 638 windows; --seed draws others
           note: 163612 markers lie in 15 rules that stock blocks break too, and are not judged
   signoff run signoff/scutum_spgemm_compact.toml --only drc --seed 11
   PASS  drc          3 of 3 items passed, 2674 s
           note: the deck ran on 128 of the die's 638 windows; --seed draws others
           note: 161275 markers lie in 16 rules that stock blocks break too, and are not judged
   signoff run signoff/scutum_spgemm_compact.toml --only drc --seed 13
   PASS  drc          3 of 3 items passed, 2899 s
           note: the deck ran on 128 of the die's 638 windows; --seed draws others
           note: 162135 markers lie in 16 rules that stock blocks break too, and are not judged

Each is a run of one check and so no sign-off. The windows' positions, read from the clipped GDS that
each draw checks, show that the release run's draw and these three together cover 313 distinct
windows of the 638, so the whole die has not been checked.

What was not checked
--------------------

- DRC ran on sampled windows only, as above.
- Paths through the memories, their power and the IR drop rest on typical-only memory views and the
  specification's memory power, so they are estimates, in all three configurations.
- No [[fault]] of the project is listed, so sign-off's faults check had nothing to judge.
- check-model's install of pytest and NumPy (new in 8c04d54) did not run here: this machine has both
  system-wide, so the empty HOME did not remove them.

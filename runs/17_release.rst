Release 1.0: make signoff of both revisions from a clean checkout
================================================================

Commit 1f1673b was cloned into an empty folder, with an empty build/ and an empty HOME, and both
revisions were built and signed off by one command, with sign-off's release bars:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10

That command synthesized the RTL of the freeze, laid the base out to GDS at 652 ps, wrote its views,
ran sign-off whole on the base configuration and every check of our own, then ran ECO round 1 at 625
ps on the base's routed database, its GDS and views, sign-off whole on the ECO configuration and the
ECO's own checks. Each configuration's run is ``signoff run --release`` with its own output folder
(build/signoff/scutum_spgemm and build/signoff/scutum_spgemm_eco), so this one command is also the
release run of both. A release run compares the figures with runs/signoff.csv and cannot renew them.
The ECO revision's power figure was therefore recorded first, in a run of power and IR drop alone on
the working build (commit 1f1673b, 188.62 mW).

The command took 3 hours 27 minutes of wall time on 15 cores (sign-off at -j 10) and 17.5 GB at most
in one process, and ended as follows:

.. code-block:: text

   SIGNOFF PASS scutum_spgemm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scutum_spgemm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff: both revisions passed

Both routed DEFs are identical, byte for byte, to those of the working build, so the figures of runs 13
and 16 are those of this layout too.

Base revision, 652 ps
---------------------

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1389 s
   PASS  slack        42 of 42 items passed, 1964 s
   PASS  drc          3 of 3 items passed, 2429 s
           note: the deck ran on 138 of the die's 690 windows; --seed draws others
           note: 169516 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 2594 s
   PASS  routing      6 of 6 items passed, 5832 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS scutum_spgemm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff-base: every check passed

Against run 13, two checks count here that did not there: record (the figures equal runs/signoff.csv)
and gatesim with the testbench of commit 33bac0b (24 runs, the test_mode run and the band_counts case
among them). Every figure equals run 13's.

ECO revision, 625 ps
--------------------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 489 s
   PASS  frozen       8 of 8 items passed, 771 s
   PASS  gatesim      24 of 24 items passed, 1411 s
   PASS  power        4 of 4 items passed, 1740 s
   PASS  slack        42 of 42 items passed, 1901 s
   PASS  ir           2 of 2 items passed, 2296 s
   PASS  drc          3 of 3 items passed, 2299 s
   PASS  routing      6 of 6 items passed, 5401 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS scutum_spgemm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff-eco: every check passed

This is the whole run that run 16 lacked. The workload now runs at 625 ps, and power (188.6 mW) and IR
drop (1.00%) pass in it, with every other check of run 16, the frozen check and the ECO's goals among
them (eco_changed_cells 484 against at most 3,992, core period 0.625 ns).

Our own checks of the ECO revision in the same command: eco-eq (the round's routed netlist EQUIVALENT
to the RTL, proved again in this run), check-frozen (0 differences in 38,961 and 39,028 supply wires,
128,309 and 128,120 vias, 15 via definitions, the 2 supply pins and the 36 macros) and
check-frozen-fails (7 differences on the changed copy, as it must), eco-check-route at 625 ps,
eco-check-vt (SLVT 10.3% of 100,305 standard cells) and eco-check-scan (16 of 16 chains). The base's
own checks all passed too: check-model, xprop, check-floorplan and its failing case, eq, check-scan
(16 of 16) and check-scan-fails (exactly chains 3, 7 and 12), check-route and its failing case,
check-vt (10.4%) and its failing cases, and check-views-fails.

Figures
-------

.. list-table:: Figures of this run
   :header-rows: 1

   * - Figure
     - base, 652 ps
     - ECO round 1, 625 ps
   * - setup, func SS / TT / FF
     - +20.2 / +111.7 / +159.9 ps
     - +8.9 / +98.5 / +145.1 ps
   * - hold, func SS / TT / FF
     - +22.1 / +13.1 / +1.9 ps
     - +24.9 / +15.2 / +8.1 ps
   * - shift mode: setup SS, hold FF
     - +2108.8 / +1.9 ps
     - +2108.8 / +8.1 ps
   * - clock latency (core_clk, SS / TT / FF), skew, port skew, slew at TT
     - 335 / 250 / 203 ps, 22.3, 6.2, 34.3 ps
     - 335 / 250 / 203 ps, 22.3, 6.2, 34.3 ps
   * - router violations, DRC, stock markers not judged, LVS
     - 0, 0, 169,516, pass
     - 0, 0, 169,529, pass
   * - IR drop
     - 0.97% (6.8 mV)
     - 1.00% (7.0 mV)
   * - power (estimate), of which macros, clock, leakage
     - 185.9, 120.5, 25.7, 0.18 mW
     - 188.6, 120.6, 26.7, 0.18 mW
   * - placed standard cells, utilization, SLVT share
     - 99,822, 60.1%, 10.4%
     - 100,305, 60.2%, 10.3%
   * - cells added, resized, moved, removed (frozen check)
     -
     - 483, 101, 1, 0
   * - synthesized cells, registers
     - 88,062, 27,555
     - the same netlist
   * - coverage lines / branches, mutants
     - 99.6 / 99.1%, 27 of 30, 19 of 20
     - the same
   * - merge rate, workload cycles
     - 5.54, 32,246
     - the same

What was not checked
--------------------

- DRC ran on the 138 windows of sign-off's default draw for each revision. The seed 7 draw of run 13
  was run on the base only.
- Paths through the memories, their power and the IR drop rest on typical-only memory views and the
  specification's memory power, so they are estimates.
- No [[fault]] of the project is listed, so sign-off's faults check had nothing to judge; the general
  faults were tried on the sign-off command itself.

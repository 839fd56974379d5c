Fixed tile, new layout: testbench fix, clock tree, slew fix and sign-off with --record
=====================================================================================

Run 35 had left three faults on the fixed tile's new layout: the patched testbench's first merge-rate
job failed in gate-level simulation, 15 pins of one scan_en net broke the slew limit at SS, and
core_clk's mean arrival stood far later than the compact's. This run mends all three and signs the
layout off with --record.

Testbench (0a6b60d)
-------------------

The merge-rate model keeps each key's terms in associative arrays, and an entry made by writing one
term took the element type's default for the others. The simulator at sign-off fills such defaults at
random when it starts from random state, which our RTL runs, starting from zero, never showed. Each
key's entry now starts with no terms. Built as sign-off builds the bench (four-state defaults), the
fold-rate run passes on the fixed RTL from zero, from all ones and from three random starts, with the
figures of run 33 (workload 4,090 pass cycles, 5.59 triples a cycle).

Clock tree (8719596)
--------------------

The tree script takes its cells and skew limit from a layout's settings script where CTS_SETTINGS names
one, and the other layouts keep their values. Trials of the tree alone on the fixed tile's placed
layout, at 625 ps, flow timer at SS, mean arrival at the registers after the tree (estimated wires):

.. list-table::
   :header-rows: 1

   * - Cells, root, skew limit
     - Levels
     - core_clk mean (ps)
   * - BUFx4, 8, 12f; BUFx16f; 30 ps (the compact's)
     - 11 to 13
     - 403.8
   * - BUFx4, 8, 12f, 16f; BUFx24; 30 ps
     - 11 to 13
     - 394.8
   * - BUFx8, 12f, 16f; BUFx24; 30 ps
     - 9 to 11
     - 390.2
   * - BUFx12f, 16f, 24; BUFx24; 30 ps
     - 10 to 14
     - 444.1
   * - BUFx8, 12f, 16f; BUFx24; 30 ps; clusters of 40
     - 9 to 11
     - 399.1
   * - BUFx8, 12f, 16f, 24; BUFx24; 30 ps
     - 10 to 12
     - 444.1
   * - BUFx8, 12f, 16f; BUFx24; 45 ps
     - 9 to 12
     - 371.9

With the third row's cells, -distance_between_buffers 150 and -no_tree_balance changed nothing. The
compact's tree gives 376.1 ps. The last row is the fixed tile's setting
(flow/scutum_spgemm_compact600_fix1/cts_settings.tcl): a little early, which round 1 can mend with a
buffer in front of the root, where a late tree cannot be mended. Its own skew is 17.5 ps (17.7 ps with
the compact's settings). The trials first gave other latencies than the stage's log because they ran
without CORE_PERIOD, which the SDC reads; with it they repeat the stage exactly.

Slew of the scan_en tree
------------------------

Both modes hold scan_en and test_mode by case analysis, so the flow's timer gives their trees no slew
and no repair sees them, while sign-off times every pin's slew. With the constants lifted, the flow's
timer found the same 15 pins that sign-off failed in run 35, at 349 ps against sign-off's 338 ps.
Round 2 (flow/scutum_spgemm_compact600_fix1/round2.tcl) now lifts the constants for its fix alone and
moves each driver of the two trees to the next drive, from the root down, until every net is 30 ps
under the limit, then sets the constants again:

.. code-block:: text

   ECO: fix scan_en net net4916 at 294.3 ps: rebuffer4916 from INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R, now 156.4 ps
   ECO: fix scan_en net net4579 at 296.3 ps: rebuffer4579 from INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R, now 167.2 ps
   ECO: fix scan_en net net13076 at 296.5 ps: rebuffer14103 from INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R, now 159.0 ps
   ECO: fix scan_en tree: 1570 nets, worst slew 285.6 ps
   ECO: fix test_mode tree: 4 nets, worst slew 139.9 ps

Layout
------

make LAYOUT=compact600_fix1 eco eco-gds, at eight threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS, core_clk (ps)
     - Hold FF, core_clk (ps)
     - Other
   * - clock tree, 625 ps
     - +10.9
     - +10.0
     - core_clk mean 371.8 ps, fabric_clk 125.3 ps (the compact: 376.1 and 208.4)
   * - global route, 625 ps
     - +13.6
     - +7.1
     - overflow 54 horizontal and 3 vertical tracks
   * - detailed route, 625 ps
     - +17.6
     - +4.8
     - 0 violations, 68.8% of the core
   * - round 1, 600 ps
     - +8.8
     - +5.8
     - 464 added, 46 moved, 293 resized
   * - round 2, 600 ps
     - +10.0
     - +5.8
     - 0 added, 2 moved, 12 resized; no failing endpoint in either mode at SS or FF

Round 1's arrival matching:

.. code-block:: text

   ECO: fix core_clk mean arrival 353.5 ps against 357.2 ps
   ECO: fix clkbuf_0_core_clk from BUFx24_ASAP7_75t_L to BUFx8_ASAP7_75t_L
   ECO: fix core_clk mean arrival 355.4 ps against 357.2 ps
   ECO: fix fabric_clk mean arrival 118.3 ps against 201.8 ps
   ECO: fix added fix1_fabric_clk_delay0 (BUFx4_ASAP7_75t_L) in front of the fabric_clk tree
   ECO: fix added fix1_fabric_clk_delay1 (BUFx4_ASAP7_75t_L) in front of the fabric_clk tree
   ECO: fix added fix1_fabric_clk_delay2 (BUFx4_ASAP7_75t_L) in front of the fabric_clk tree
   ECO: fix fix1_fabric_clk_delay2 from BUFx4_ASAP7_75t_L to BUFx24_ASAP7_75t_L
   ECO: fix fabric_clk mean arrival 198.0 ps against 201.8 ps

On round 2's routed layout the flow's timer gives these mean arrivals at the registers, against the
speed grade's (which are the compact's):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Fixed tile (ps)
     - Speed grade (ps)
   * - core_clk, SS
     - 355.65
     - 357.18
   * - core_clk, FF
     - 219.30
     - 217.68
   * - fabric_clk, SS
     - 200.03
     - 201.78
   * - fabric_clk, FF
     - 117.16
     - 115.70

Each clock is early at SS and late at FF, so no buffer in front of the root brings both corners
closer; the new trees scale between the corners a little differently from the compact's.

The compact and the speed grade rebuilt with the changed tree script give routed DEFs equal to
release 1.2's (35039019... and 186dfc5b...). After sign-off, the comments of the fixed tile's tree
settings and round 2 were rewritten, and make rebuilt the layout from the tree on: the routed, round 1
and round 2 DEFs are equal to those signed off (1fdbcff7..., 0bf51cf8..., 59fcd95a...).

Sign-off
--------

signoff run signoff/scutum_spgemm_compact600_fix1.toml --record -j 8, on the working copy of 8719596
with the layout above, started at 22:22, and its last check ended 80 minutes later. Its timing audit
ran for about 47 minutes, single-threaded in each mode; a first run of the timing checks alone under
a 50-minute time-out of our own did not reach the clock and goal checks, and is not used.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  bench        16 of 16 items passed
   PASS  grid         7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  goals        15 of 15 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS scutum_spgemm_compact600_fix1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures from its report: setup +8.4 ps at SS, +97.5 at TT, +143.6 at FF; hold +21.1, +13.6 and +7.7 ps;
shift mode setup +2208.4 ps at SS; clock slew 33.7 ps, skew 27.0 ps, port skew 12.6 ps; mean arrivals
at the registers core_clk 331.5, 250.5 and 205.9 ps and fabric_clk 187.3, 137.7 and 110.0 ps at SS, TT
and FF (the compact's 332.6, 249.8, 204.2 and 189.1, 137.7, 108.8 ps); power 191.0 mW at TT on the
workload (macros 120.6, clock 27.6, leakage 0.19); IR drop 1.21% (8.5 mV); DRC 0 in 128 of 638
windows (167,920 markers in rules that stock blocks break); 93,050 synthesized cells, 28,437
registers, 106,869 placed, 68.8% of the core; coverage 99.4% of lines and 98.6% of branches; mutants
27 of 30 and 18 of 20; merge rate 5.53 in the bench. The record is commit 6ee32c5.

The fabric_clk arrival at SS is 1.8 ps under the compact's, against the goal's 2 ps.

Own checks
----------

On the same layout: make fix1-eco-eq (EQUIVALENT), eco-check-route, eco-check-vt (SLVT 9.5% of 106,869
standard cells), eco-check-scan (16 chains), fix1-xprop, check-window-fails, eco-timing-625 and
eco-timing-652 (no failing endpoint in either mode at SS or FF), check-floorplan,
check-fix1-start-netlist, check-frozen and its failing case, check-abstract (the LEF against the speed
grade's) and its failing case passed.

Sign-off's mutant check passed with five survivors. Four are those of every earlier sign-off (18, 24
and 25 of the whole draw and 107 of the control draw, run 05). Survivor 103 is new, in the fold unit: a
stuck-at 0 on tag_valid[LATENCY] in the load of sum_delay, which only a final add that waits a cycle
reads. The testbench's jobs never make a final add wait. The fold unit's own test fails on it (764 of
87,445 records wrong), and make check-fold-unit-mutant now applies it to a copy of the unit and must
see that test fail; it runs in CI.

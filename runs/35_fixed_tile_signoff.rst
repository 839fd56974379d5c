Fixed tile, new layout: sign-off with --record, not complete at landing
=======================================================================

signoff run signoff/scutum_spgemm_compact600_fix1.toml --record -j 8 on the layout of run 34 (working
copy of commit 77af234), started at 16:56. A first run on the layout before the pin fix had failed the
frozen check on 32 scan pins and 13 pins out of order, and was stopped.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 15 pins over; worst rebuffer4921/A 0.3384 ns (at most 0.32), rebuffer4922/A 0.3384 ns (at most 0.32)
           fail slew/shift/SS: 15 pins over; worst rebuffer4921/A 0.3384 ns (at most 0.32), rebuffer4922/A 0.3384 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        4 of 4 items passed
   FAIL  gatesim      22 of 24 items passed
           fail synth/test=limits: fails from seed1, seed2, seed3, ones: BENCH FAIL: result beat 0 of 16, slot 0: got 00064000c0508747, expected 00064000c9433bba, ...
           fail final/test=limits: fails from seed1, seed2, seed3, ones: ...

The gate-level runs of the limits run fail in the first merge-rate job of the patched testbench, on
both netlists and from every start. The netlist's results are the same from every start (got
c0508747 in the first beat each time), while the bench's expected value changes with the start
(c9433bba from seed 1, 6a4d7925 from seed 2, ff800000 from all ones), and gatesim fills the bench's
uninitialised variables from the start. So the bench's own reference for that job reads something
that it never set (tb_fold.patch), which the RTL runs hide because the simulator there starts every
variable at 0. That is a fault of the test, found here and not yet fixed; the netlist is not shown
wrong by it, and no claim is made that it is right for that job.

The remaining checks (mutants, DRC, IR, clocks, goals, record) had not finished when this revision
landed, so the run gives no verdict here, and runs/signoff.csv is not
renewed. The slew misses are 15 pins on one net's loads, which the flow's repair did not see at its
own slew limit; an ECO step that sizes their driver or splits the net is the next work. core_clk's
mean arrival stands about 23 ps later than the compact's in the flow's timer (run 34), so the goal of
2 ps on it is expected to fail.

Our own checks on the same layout, run beside it: make fix1-eco-eq (EQUIVALENT, with the fixed tile's
own synthesis stages), eco-check-route, eco-check-vt, eco-check-scan, fix1-xprop, check-frozen and its
failing case, check-abstract (the LEF against the speed grade's) and its failing case passed.
check-window-fails, eco-timing-625 and -652, check-floorplan and check-fix1-start-netlist had not
finished at landing. The compact and the speed grade, rebuilt by check-frozen with the changed
floorplan and placement scripts, gave routed DEFs equal to release 1.2's (35039019... and 186dfc5b...).

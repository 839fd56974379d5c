ECO round 1: sign-off at 625 ps
===============================

Round 1 (run 15) was judged by sign-off's ECO configuration, signoff/scutum_spgemm_eco.toml: the
base's locked limits and settings, the functional SDC at CORE_PERIOD = 625, a [frozen] table from the
base's routed DEF that keeps ports, logic, clock_tree, pins, pin_order and outline and the M8 and M9
layers, and the ECO's goals (core period at most 0.625 ns, added plus moved cells at most 3,992).

The whole run
-------------

make signoff-eco SIGNOFF_FLAGS=--record SIGNOFF_JOBS=11 ran in the working build on commit c14533e
(the round's database is made from the base of 6f53dbf, which is identical to the clean checkout's).

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 679 s
   PASS  slack        42 of 42 items passed, 1724 s
   ERROR ir           0 of 1 items passed, 1900 s
           error run: the workload's power is not known (period/core_clk: the workload test=workload
           runs core_clk at 0.652 ns, and the mode func signs it off at 0.625 ns; pass the bench that
           period in power.workload)
   FAIL  power        3 of 4 items passed, 1900 s
   PASS  drc          3 of 3 items passed, 2210 s

The configuration named no workload period, so the workload ran the core clock at the base's 652 ps;
power and IR drop could not be judged at 625 ps. The configuration now gives the workload
+period_ns=0.625 ([power] workload), and a run of those two checks alone (--only power,ir) passed:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1322 s
   PASS  ir           2 of 2 items passed, 2057 s

The whole run ended as follows; every other check passed, the frozen check and the ECO's goals among
them:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 5913 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL scutum_spgemm_eco (not signed off): 27 passed; failed: power, ir; not applicable: antenna, rebuilt, levels, faults, record

So round 1 passes every check of sign-off at 625 ps, but not in one run: the whole run must be
repeated with the corrected configuration before the ECO revision is signed off. Run 17 did that. Because power failed
in the recorded run, runs/signoff.csv has no power or IR figures of the ECO revision yet.

The goals: period_core_clk_ns 0.625 (at most 0.625), eco_changed_cells 484 (at most 3,992, which is
4% of the base's 99,822 placed cells; the count is sign-off's cells_added plus cells_moved, fillers and
taps aside), die_area_um2 67,123 and bench_merge_rate 5.54. make signoff-eco took 1 hour 41 minutes
and 17.5 GB at most in one process.

Our own checks in the same command all passed: eco-eq (the round's netlist EQUIVALENT to the RTL,
proved earlier on the same netlist and not redone), check-frozen (0 differences in 38,961 and 39,028
supply wires, 128,309 and 128,120 vias, the supply pins and the 36 macros) and check-frozen-fails,
eco-check-route at 625 ps, eco-check-vt (10.3% SLVT) and eco-check-scan (16 of 16 chains). make
signoff-eco therefore ended with 'failed: signoff' alone.

.. list-table:: Figures, ECO round 1 at 625 ps against the base at 652 ps (run 13)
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
   * - clock latency (core_clk, SS), skew, port skew, slew at TT
     - 335 ps, 22.3, 6.2, 34.3 ps
     - 335 ps, 22.3, 6.2, 34.3 ps
   * - DRC, stock markers not judged, LVS
     - 0, 169,516, pass
     - 0, 169,529, pass
   * - IR drop
     - 0.97% (6.8 mV)
     - 1.00% (7.0 mV)
   * - power (estimate), of which macros, clock, leakage
     - 185.9, 120.5, 25.7, 0.18 mW
     - 188.6, 120.6, 26.7, 0.18 mW
   * - cells added, resized, moved (sign-off's frozen check)
     -
     - 483, 101, 1 (1,134 nets routed again)
   * - SLVT share (make eco-check-vt)
     - 10.4%
     - 10.3%

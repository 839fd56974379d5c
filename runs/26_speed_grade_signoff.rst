Speed grade sign-off and record at 600 ps
=========================================

make signoff-compact600 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 ran on round 2 of run 25, in a
working copy of commit 32faa7c with the compact's layout and both rounds already built: the GDS and
views of round 2, sign-off of signoff/scutum_spgemm_compact600.toml, and then our own checks. It
took 1 h 53 min, of which sign-off 1 h 47 min.

.. code-block:: text

   SIGNOFF PASS scutum_spgemm_compact600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make signoff-eco: every check passed

The record went into runs/signoff.csv (commit a20d80c). The frozen check found no change against the
compact's routed DEF in ports, logic, clock tree, pins, pin order, outline and the M8 and M9 supply
layers, and the goals hold: period 0.600 ns, 427 cells added or moved against at most 4,025 (416
added, 11 moved, 0 removed; 270 resized, which are not counted), die 60,050 um2.

Timing in both timers
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's timer (make compact600-eco-timing)
     - Sign-off
   * - setup, func, SS
     - +10.0 ps
     - +7.3 ps (op_tdata[57] into u_loader.beat_data[55])
   * - setup, func, TT and FF
     - FF +134.1 ps
     - +89.4 and +133.0 ps
   * - hold, func, SS and FF
     - +21.9 and +7.5 ps
     - +21.9 and +7.6 ps (TT +13.3 ps)
   * - setup and hold, shift
     - +2210.1 ps at SS, +7.5 ps at FF
     - +2207.3 ps at SS, +7.6 ps at FF
   * - op_tready from the core reset synchronizer, SS
     - +51.0 ps
     - +92.6 ps
   * - res_tvalid from the core reset synchronizer, SS
     - +21.8 ps
     - +62.8 ps
   * - core_rst_n to op_tready and res_tvalid, bound 300 and 360 ps, SS
     - +98.1 ps (op_tready)
     - +97.8 and +87.3 ps

The two timers count the port budgets from different registers near the mean arrival, so inputs read
a few ps worse in sign-off and the reset gate's outputs about 40 ps better. Both meet.

The same layout in the flow's timer at the other bins' periods (make compact600-eco-timing-625 and
-652), both modes at SS and FF: no failing endpoint at either, setup at SS +22.6 ps at 625 ps and
+36.1 ps at 652 ps, hold at FF +7.5 ps.

Clock arrivals against the compact
----------------------------------

The tree is the compact's, so the mean arrivals at the registers, which the port budgets and a die's
tree balance count from, are the compact's to 0.1 ps. Sign-off's goals hold each within 2 ps.

.. list-table::
   :header-rows: 1

   * - Mean arrival (ps)
     - SS
     - TT
     - FF
   * - core_clk, speed grade
     - 332.58
     - 249.80
     - 204.16
   * - core_clk, compact (run 21)
     - 332.58
     - 249.79
     - 204.15
   * - fabric_clk, speed grade
     - 189.14
     - 137.74
     - 108.84
   * - fabric_clk, compact (run 21)
     - 189.12
     - 137.72
     - 108.82

Skew is 24.2 ps and the port registers lie within 10.3 ps of the mean at SS, the clock slew 27.1 ps at
TT, as in the compact.

Other figures
-------------

- Power on the workload at 600 ps, TT: 196.7 mW (macros 120.6, clock 32.5, leakage 0.22 mW), an
  estimate with typical-only memory views; the compact's was 193.6 mW at 625 ps.
- Static IR drop 1.23% (8.6 mV) on the worst rail, with the compact's feed points.
- SLVT 13.2% of 101,066 standard cells (make compact600-eco-check-vt).
- DRC 0 markers in the rules that stock blocks pass (sign-off's default draw of windows, 167,043 stock
  markers), LVS passes, 0 router violations, grid and macros pass.
- Equivalent to the RTL in sign-off's equiv and in make compact600-eco-eq; gate-level simulation 24
  of 24; scan shift 16 of 16 chains; the four-state run passes.
- make compact600-check-frozen: 0 differences in supply wires, vias, pins and macros (its failing case
  fails with 7); make compact600-eco-check-route: 0 failed.
- The abstract equals the compact's in outline (282.96 x 212.22 um), all 1,005 pins and the 2 supply
  pins (make compact600-check-abstract); only the obstructions by the west edge differ, where the reset
  gate moved. That check was run beside this one, as it joined the own checks after the run began.
- Coverage 99.6% of lines, 99.1% of branches; mutants 27 of 30, 19 of 20; merge rate 5.54.

Not checked: DRC outside the default draw of windows.

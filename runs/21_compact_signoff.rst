Compact derivative: sign-off at 625 ps
======================================

The compact layout of run 20 (arrangement C, commit ea79256) was taken to GDS and its views and signed
off whole, with every check of our own after it, by

.. code-block:: text

   make signoff-compact SIGNOFF_FLAGS=--record

in the working build (commit ef9169d, whose layout scripts are those of ea79256). The --record run
wrote the compact's main figures into runs/signoff.csv, which a release run then compares against.
Sign-off ran at -j 8 beside the base's release run of run 22 and took 1 hour 51 minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 461 s
   PASS  grid         7 of 7 items passed, 1319 s
   PASS  lvs          7 of 7 items passed, 1423 s
   PASS  power        4 of 4 items passed, 2281 s
   PASS  electrical   13 of 13 items passed, 2306 s
   PASS  slack        42 of 42 items passed, 2331 s
   PASS  gatesim      24 of 24 items passed, 2713 s
   PASS  ir           2 of 2 items passed, 3591 s
   PASS  drc          3 of 3 items passed, 4177 s
           note: the deck ran on 128 of the die's 638 windows; --seed draws others
           note: 167050 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4300 s
   PASS  routing      6 of 6 items passed, 4349 s
   SIGNOFF PASS scutum_spgemm_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record. The goals passed with
die_area_um2 60,049.8 (at most 60,410) and bench_merge_rate 5.54.

Sign-off's timing against the flow's
------------------------------------

The flow's timer had +2.0 ps at SS after routing, on the op_tready reset gate. Sign-off's timing, one
corner a session with its own extraction, reads +16.9 ps at SS on core_clk. The flow's figure is the
more pessimistic of the two here, as it was for the base (+17.1 against +20.2).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - SS
     - TT
     - FF
   * - setup, func
     - +16.9 ps
     - +104.8 ps
     - +144.0 ps
   * - hold, func
     - +21.9 ps
     - +12.8 ps
     - +7.6 ps
   * - setup, shift
     - +2164.0 ps
     - +2254.4 ps
     - +2304.1 ps
   * - mean clock arrival at the registers, core_clk and fabric_clk
     - 333 and 189 ps
     - 250 and 138 ps
     - 204 and 109 ps

Clock skew 24.2 ps, port-register skew 10.4 ps and the slowest clock edge 27.1 ps are within
sign-off's bars. Static IR drop is 1.21% (8.5 mV) on the worst rail, VSS, and 1.08% on VDD, fed at
175 VDD and 140 VSS points under the assumed bumps; the plan's estimate was 1.1 to 1.2%. Power on the
workload at 625 ps is 193.6 mW at TT (an estimate: macros 120.6 mW, clock 31.2 mW, leakage 0.22 mW),
against 188.6 mW for the ECO revision. Placed cells are 100,650, utilization 67.7%, and router
violations 0. Coverage is 99.6% of lines and 99.1% of branches, and the mutants' scores are 90% (27 of
30) and 95% in control (19 of 20), the base's draw with the same four survivors, since the RTL is the
same.

Our own checks
--------------

In the same command: xprop, check-floorplan with the compact's targets (0 failed) and its failing case,
eq (the routed netlist EQUIVALENT to the RTL), check-scan (16 of 16 chains) and check-scan-fails,
check-route and check-route-fails, check-vt (SLVT 13.2% of 100,650 standard cells, under the aim of
25% and the cap of 35%) and check-vt-fails, check-views-fails, and timing-652. check-model failed,
because this machine had no pytest: the command's own checks do not install it, as .ci/run does.
Installed, make compact-check-model passed 50 of 50 tests, and the base's run of run 22, which reached
that check later, passed it.

Timing at 652 ps
----------------

make compact-timing-652 times the routed compact at 652 ps with the flow's timer, both modes at SS and
FF, and fails on any failing endpoint. It found none:

.. code-block:: text

   ECO timing: worst setup slack func_slow core_clk 15.5 ps
   ECO timing: worst setup slack shift_slow core_clk 2204.6 ps
   ECO timing: worst hold slack func_fast core_clk 7.5 ps
   ECO timing: worst hold slack shift_fast core_clk 7.5 ps
   0 failing endpoints in build/compact/pnr/timing_652/failing.tsv

Setup gains only 13.5 ps over 625 ps because the worst path ends at op_tready, whose budget is a
share of the period. The same target at 600 ps, as a bad input, found 28 failing endpoints (WNS
-10.7 ps), so the check fails when the layout misses.

Not checked
-----------

DRC ran on 128 of the die's 638 windows only. The memories' timing views are typical only, so every
path that touches them, power and IR drop are estimates. The compact's views were not timed inside a
top. The compact has not yet been through a release run (--release, with the record check) from a
clean checkout.

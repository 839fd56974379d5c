Base revision: make signoff-base from a clean checkout
======================================================

Commit 6f53dbf (tag base-652) was cloned into an empty folder, with an empty build/ and an empty HOME,
and built and signed off by one command:

.. code-block:: text

   make signoff-base SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10

That command is the base half of make signoff, which runs it and then the ECO revision's half. It
synthesized the RTL of the freeze, laid it out to GDS, wrote the views, ran sign-off whole with
--record, and ran every check of our own. It took 1 hour 48 minutes of wall time on 15 cores (sign-off
at -j 10, other runs beside it), and 14.5 GB at most in one process. The routed DEF is identical, byte
for byte, to the one that the working build made of the same commit.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 2363 s
           note: paths that touch fakeram7_256x32, fakeram_256x64 are estimates: the timing views are typical only
   PASS  drc          3 of 3 items passed, 2530 s
           note: the deck ran on 138 of the die's 690 windows; --seed draws others
           note: 169516 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 2664 s
   PASS  routing      6 of 6 items passed, 5820 s
   SIGNOFF PASS scutum_spgemm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff-base: every check passed

Our own checks in the same command: check-model (49 passed), xprop, check-floorplan and its failing
case, eq (EQUIVALENT), check-scan (16 of 16 chains) and check-scan-fails (exactly chains 3, 7 and 12
fail), check-route and check-route-fails, check-vt (10.4% SLVT) and check-vt-fails, check-views-fails.

Sign-off's timing logs at every corner hold no STA-1122; their only warning is STA-1010, for the two
asynchronous clocks. The flow's timer gave none either (run 12).

.. list-table:: Figures, base at 652 ps
   :header-rows: 1

   * - Figure
     - run 11 (9d0aba4)
     - this run (6f53dbf)
   * - setup, func SS / TT / FF
     - +18.7 / +113.6 / +163.0 ps
     - +20.2 / +111.7 / +159.9 ps
   * - hold, func SS / TT / FF
     - +23.0 / +12.6 / +2.8 ps
     - +22.1 / +13.1 / +1.9 ps
   * - shift mode: setup SS, hold FF
     - +2134.0 / +2.8 ps
     - +2108.8 / +1.9 ps
   * - clock latency (core_clk, SS), skew, port skew, slew at TT
     - 346 ps, 20.3, 7.4, 31.6 ps
     - 335 ps, 22.3, 6.2, 34.3 ps
   * - DRC, stock markers not judged, LVS, router
     - 0, 168,184, pass, 0
     - 0, 169,516, pass, 0
   * - IR drop
     - 0.94% (6.6 mV)
     - 0.97% (6.8 mV)
   * - power (estimate), of which macros, clock, leakage
     - 190.5, 120.6, 29.9, 0.21 mW
     - 185.9, 120.5, 25.7, 0.18 mW
   * - placed cells, utilization
     - 99,815, 60.4%
     - 99,822, 60.1%
   * - synthesized cells, registers
     - 87,728, 27,555
     - 88,062, 27,555
   * - coverage lines / branches, mutants
     - 99.6 / 99.1%, 27 of 30, 19 of 20
     - 99.6 / 99.1%, 27 of 30, 19 of 20
   * - merge rate
     - 5.54
     - 5.54

Hold at FF is the thinnest figure, +1.9 ps, at the operand banks' data inputs (run 12 gives the path:
the bank is clocked 33 ps after the loader's register and its typical-only view asks 50 ps of hold).
It meets the bar, and the base keeps it, since a new base would need another whole run; the ECO round
pads those inputs to 5 ps in the flow's timer (run 15).

This run used the testbench before commit 33bac0b, which added the test_mode run and the band_counts
case. With them, sign-off's gatesim on this layout passed 24 of 24 (a run of its own, --only gatesim),
and design, bench and coverage passed on the RTL. The whole run has not been repeated with them.

Second draw
-----------

``--seed 7`` drew other mutants and other DRC windows on this layout, each in a run of its own
(--only, with its own --out).

- Mutants: 26 of 30 and 18 of 20 in control before the two new tests of commit 33bac0b, 28 and 18 after
  them; the default draw stays at 27 and 19 (run 05 has the six survivors and what became of them).
- DRC: the deck ran its 258 rules on 138 windows of the seed's draw and found 0 markers in the rules
  that stock blocks pass; 169,470 markers lie in the 16 rules that stock blocks break, and are not
  judged. A first try of this run read a GDS that was older than the routed DEF (the GDS had not been
  merged again after the rebuild), and sign-off's own comparison of the GDS with the database failed it
  (1,842,158 shapes missing); the run above followed make gds.

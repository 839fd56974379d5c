Whole sign-off runs on the frozen outline
=========================================

Run at e52e8de
--------------

The first whole run that finished took the layout of commit e52e8de (run 10's outline, the reset
bypass of run 08 and the clock gates' test enables of run 09), on 12 cores with --record. It took
2 hours 3 minutes and 13.8 GB at most; the timing audit of the slow corner took 75 minutes of that,
and the router's check of the tile edges 20.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 142 s
   PASS  crossings    7 of 7 items passed, 518 s
           note: listed with a reason, and not verified: other/fabric_rst_n
   PASS  mutants      2 of 2 items passed, 635 s
   PASS  gatesim      22 of 22 items passed, 1561 s
   PASS  slack        42 of 42 items passed, 2457 s
   PASS  drc          3 of 3 items passed, 2460 s
           note: the deck ran on 138 of the die's 690 windows; --seed draws others
           note: 167599 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  power        4 of 4 items passed, 2546 s
   PASS  ir           2 of 2 items passed, 3047 s
   FAIL  exceptions   2 of 3 items passed, 6140 s
           fail paths: 2 of 22 exceptions match no path in any mode: set_max_delay at
           constraints/func.sdc:91, set_max_delay at constraints/func.sdc:98
   PASS  routing      6 of 6 items passed, 7382 s
   SIGNOFF FAIL scutum_spgemm (not signed off): 27 passed; failed: exceptions

The two bounds are those from core_rst_n to op_tready and res_tvalid, and from fabric_rst_n to irq.
After run 08 the ports reached these outputs only through the synchronizers' asynchronous clear, and
the timer does not follow clear arcs. Timed once with those arcs enabled, at SS with the extracted
parasitics:

.. code-block:: text

   core_rst_n (in)                                        8.09
   load_slew6341/Y (BUFx2_ASAP7_75t_R)                   91.96
   u_core_reset_sync.second$_DFF_PN0_/QN                156.92
   u_core_reset_sync.u_bypass/Y (AO22x1_ASAP7_75t_R)    208.43
   output5493/Y (BUFx6f_ASAP7_75t_SL)                   325.91
   op_tready (out)                                      326.57   required 326.00

So the clear came 0.6 ps too late for the cycle in which the reset arrives (and irq took 391 ps of its
625 ps). Commit 9d0aba4 gates each of the three outputs with its raw reset port too, which the bounds
time again; the flow and this run were then repeated on that commit.

.. list-table:: Figures of the run at e52e8de
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / TT / FF
     - +24.7 / +117.3 / +165.7 ps
   * - hold slack, func SS / TT / FF
     - +25.3 / +15.0 / +7.8 ps
   * - clock latency, skew, slew (core_clk, SS)
     - 325 ps, 25.9 ps, 27.0 ps at TT
   * - power, of which macros
     - 189.6 mW, 120.6 mW
   * - static IR drop, VDD
     - 0.96% (6.7 mV)
   * - DRC, router violations
     - 0, 0
   * - utilization
     - 60.3% (17,716 um2 of cells, 21,067 um2 of macros)
   * - coverage, mutants
     - 99.6% lines, 99.1% branches; 27 of 30, 19 of 20 in control

Run at 9d0aba4, the RTL freeze
------------------------------

The flow of 9d0aba4 (run 10) was run whole through sign-off on 12 cores with --record, which wrote
runs/signoff.csv. It took 1 hour 58 minutes and 13.8 GB at most, and passed every check:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 125 s
   PASS  crossings    7 of 7 items passed, 487 s
   PASS  mutants      2 of 2 items passed, 657 s
   PASS  rtl          6 of 6 items passed, 881 s
   PASS  gatesim      22 of 22 items passed, 1521 s
   PASS  lvs          7 of 7 items passed, 1644 s
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed, 2287 s
   PASS  power        4 of 4 items passed, 2386 s
   PASS  drc          3 of 3 items passed, 2417 s
           note: the deck ran on 138 of the die's 690 windows; --seed draws others
           note: 168184 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 2891 s
   PASS  exceptions   3 of 3 items passed, 5908 s
   PASS  clocks       16 of 16 items passed, 5910 s
   PASS  routing      6 of 6 items passed, 7030 s
   SIGNOFF PASS scutum_spgemm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures of the run at 9d0aba4
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / TT / FF
     - +18.7 / +113.6 / +163.0 ps
   * - hold slack, func SS / TT / FF
     - +23.0 / +12.6 / +2.8 ps
   * - setup slack, shift SS; hold, shift FF
     - +2134.0 ps; +2.8 ps
   * - clock latency, skew (core_clk, SS), slew at TT, port skew
     - 346 ps, 20.3 ps, 31.6 ps, 7.4 ps
   * - power, of which macros, clock, leakage
     - 190.5 mW, 120.6 mW, 29.9 mW, 0.21 mW
   * - static IR drop, worst rail
     - 0.94% (6.6 mV)
   * - DRC, router violations
     - 0, 0
   * - utilization
     - 60.4% (17,802 um2 of cells, 21,067 um2 of macros)
   * - coverage, mutants
     - 99.6% lines, 99.1% branches; 27 of 30, 19 of 20 in control

The worst hold path at FF (+2.8 ps) ends on an operand bank's data input, whose 50 ps hold
requirement sets it; the flow's own timer gave +4.3 ps there. The reset bounds to op_tready and
res_tvalid now pass with 128 and 147 ps to spare. At 625 ps the worst setup path would miss by about
8 ps at SS, which the ECO revision has to recover.

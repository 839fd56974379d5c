The routed base at 625 ps: the ECO's starting point
===================================================

Before the first ECO round, the routed base database (run 12) was timed with the core clock at 625 ps
on its extracted parasitics, at SS and FF, in both modes (make eco-timing, into build/eco0/timing).
The port budgets scale with the period, so the operand stream has 312 ps and the result stream 250 ps.
RTL, constraints and flow scripts are the base's; only CORE_PERIOD is set for this timing.

.. code-block:: text

   ECO timing: func_slow setup failing endpoints 6, WNS -6.7 ps, TNS -15.3 ps
   ECO timing: func_slow hold failing endpoints 0, WNS none ps, TNS 0.0 ps
   ECO timing: func_fast setup failing endpoints 0, WNS none ps, TNS 0.0 ps
   ECO timing: func_fast hold failing endpoints 0, WNS none ps, TNS 0.0 ps
   ECO timing: func_slow setup worst from inputs 1116.7 ps, to outputs 120.4 ps, 31 endpoints under 10 ps
   ECO timing: func_fast hold worst from inputs 10.6 ps, to outputs 20.9 ps, 6 endpoints under 10 ps
   ECO timing: worst hold slack func_fast core_clk 7.1 ps

Shift mode meets at both corners (setup +2187.7 ps at SS, hold +7.1 ps at FF, as in functional mode,
since the capture paths are the same). No port path fails; the closest is an output at +120.4 ps.

Failing endpoints at SS, functional mode, all in the core_clk group:

.. list-table::
   :header-rows: 1

   * - Cause
     - Unit
     - Endpoints
     - WNS (ps)
     - TNS (ps)
   * - job counters: an engine's pass_in_count into the sequencer's pair_sum adder
     - sequencer
     - 1
     - -6.7
     - -6.7
   * - sorter stages, level 0 to level 1 compare-exchange
     - sorter
     - 4
     - -2.7
     - -7.7
   * - product partial sum
     - multiplier lane
     - 1
     - -1.0
     - -1.0
   * - memory read to the merge heads, FP32 adder, distributor fan-out, ports
     -
     - 0
     -
     -

The worst path runs from g_engine[0].u_engine.pass_in_count[1] through an inverter, a repair inverter
and eight full adders of the sequencer's ripple sum (FAx1, about 40 ps each at SS) to
u_sequencer.pair_sum[0][9]. Three of the sorter's four endpoints start at out_second[44] of the first
level's pair 0, and the fourth at the same bit of pair 3. Memory reads, the merge heads, the engines'
FP32 adders and the distributor all meet at 625 ps; the memories' read paths keep 37.4 ps.

Plan of round 1
---------------

The misses are small (under 7 ps) and few, and 31 endpoints lie within 10 ps. Round 1 therefore
repairs setup to a margin of 10 ps at SS with sizes, threshold-voltage swaps, buffers, pin swaps and
gate clones, without removing buffers and without the repair's last steps, which move clock arrivals.
Hold is repaired to 5 ps at both corners, since sign-off read the base's FF hold 1.5 ps below the
flow's timer in run 11. The clock tree's cells and nets, and every register and memory on them, are
dont_touch, and every base cell that the repair does not resize to another footprint stays in its
place. The new cells and the resized ones are legalized with the others locked, and only their nets
are routed again.

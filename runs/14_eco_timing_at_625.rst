The routed base at 625 ps: the ECO's starting point
===================================================

Before the first ECO round, the routed base database of commit 6f53dbf (run 12) was timed with the
core clock at 625 ps on its extracted parasitics, at SS and FF, in both modes (make eco-timing, into
build/eco0/timing). The port budgets scale with the period, so the operand stream has 312 ps and the
result stream 250 ps. RTL, constraints and flow scripts are the base's; only CORE_PERIOD is set for
this timing.

.. code-block:: text

   ECO timing: func_slow setup failing endpoints 2, WNS -9.9 ps, TNS -16.5 ps
   ECO timing: func_slow hold failing endpoints 0, WNS none ps, TNS 0.0 ps
   ECO timing: func_fast setup failing endpoints 0, WNS none ps, TNS 0.0 ps
   ECO timing: func_fast hold failing endpoints 0, WNS none ps, TNS 0.0 ps
   ECO timing: func_slow setup worst from inputs 1055.2 ps, to outputs 84.2 ps, 17 endpoints under 10 ps
   ECO timing: func_fast hold worst from inputs 11.9 ps, to outputs 31.9 ps, 10 endpoints under 10 ps
   ECO timing: worst hold slack func_fast core_clk 3.2 ps

Shift mode meets at both corners (setup +2105.9 ps to the outputs at SS, hold +3.2 ps at FF, as in
functional mode, since the capture paths are the same). No port path fails; the closest is an output
at +84.2 ps. The fabric_clk group meets with +147.6 ps.

Failing endpoints at SS, functional mode, both in the core_clk group:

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
     - -9.9
     - -9.9
   * - leaf prefetch pointer update (stride_two into pointer)
     - merge engine
     - 1
     - -6.6
     - -6.6
   * - memory read to the merge heads, sorter stages, FP32 adder, distributor fan-out, ports
     -
     - 0
     -
     -

The worst path runs from g_engine[5].u_engine.pass_in_count[1] through eight full adders of the
sequencer's ripple sum (FAx1, 31 to 52 ps each at SS) to u_sequencer.pair_sum[2][9]. Its capture
register is clocked 48 ps before the launching one, so the base's hold repair put two buffers
(hold13758 and hold14423, 78 ps together) in front of it; at 625 ps those cost the setup. The second is
the prefetch pointer of engine 0's leaves. The memory reads keep 48.7 ps to the merge heads, and the
sorter, the FP32 adders and the distributor meet.

Plan of round 1
---------------

The misses are small (under 10 ps) and few, and 17 endpoints lie within 10 ps. Round 1 therefore
repairs setup to a margin of 10 ps at SS with sizes, threshold-voltage swaps, buffers, pin swaps and
gate clones, without removing buffers and without the repair's last steps, which move clock arrivals.
Hold is repaired to 5 ps at both corners, since sign-off read the base's FF hold 1.5 ps below the
flow's timer in run 11, and the operand banks' data inputs have only 3.2 ps at FF. The clock tree's
cells and nets, and every register and memory on them, are dont_touch, and every base cell that the
repair does not resize to another footprint stays in its place. The new cells and the resized ones
are legalized with the others locked, and only their nets are routed again.

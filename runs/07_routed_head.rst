Full flow on a clean checkout
=============================

The whole flow of commit 4b6c224, from a clean checkout with an empty build folder, as CI runs it:
synthesis, floorplan, placement, clock tree, global and detailed routing, and the equivalence of the
routed netlist with the RTL. Synthesis gives 87,147 cells (27,555 flip-flops, 6.9% SLVT); each engine is
8,366 cells.

.. list-table:: Flow's timer, functional mode
   :header-rows: 1

   * - Stage
     - core_clk setup (SS)
     - fabric_clk setup (SS)
     - core_clk hold (FF)
     - other
   * - placement
     - -51.0
     - +200.9
     - not timed
     - 59.4% utilization
   * - clock tree
     - +11.7
     - +163.8
     - +10.0
     -
   * - global route
     - +14.2
     -
     -
     - 20 tracks of horizontal overflow on 19 gcell edges
   * - detailed route
     - +17.1
     -
     - +2.2
     - 0 router violations, 0 antenna nets, 60.9%, 8.7% SLVT

After placement a single endpoint, the chunk test's room[59] in the pair generator, sits at -51.0 ps,
and the next is at -4.9 ps. The chunk test's radix-4 saturate step is deep logic that the placement
repair did not shorten; the clock-tree stage's repair does. It is the first place to look when the
placement figure matters again.

The routed netlist, with its scan chains, is proved equal to the RTL (EQUIVALENT, exit 0). The
floorplan check passes on the placed layout and fails the bad case, and the early sign-off checks pass
in both modes. The same run passed the function checks: bench (merge_rate 5.54), coverage and
mutants.

Not run here: the whole sign-off (extracted timing at every corner, clocks, power, IR drop, DRC, LVS,
crossings, structure, gate-level simulation).

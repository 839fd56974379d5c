RTL freeze and the frozen outline
=================================

The RTL is frozen at commit 9d0aba4 (tag rtl-freeze). Two changes came after run 07, each from a
sign-off report: the reset bypass built from kept kit cells (8f5dc5c, run 08), and the reset ports
gating op_tready, res_tvalid and irq themselves (9d0aba4, run 11). The scan-inserted netlist sets the
outline, which commit c1946d7 fixes in the floorplan. The second change moved no area, so the outline
stands:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - synthesized cells, flip-flops
     - 87,804 at 8f5dc5c, 27,555 flip-flops
   * - standard-cell area, scan flops in place
     - 16,306 um2
   * - macro area (12 x 351 + 24 x 702)
     - 21,067 um2
   * - core at 58%
     - 294.84 x 220.05 um (64,879 um2, 57.6% used by the netlist)
   * - die, 4:3, 2.16 um margins
     - 299.16 x 224.37 um, die_area_um2 67,122.5

The die's sides are whole numbers of rows, so the core comes out just above the area that 58% asks
for. The outline is 1.08 x 0.81 um larger than that of run 07, because the reset bypass added 39 um2
of cells, which moved the die to the next step of the grid.

The flow of commit 9d0aba4 took 9 minutes 21 seconds to detailed routing on 8 threads:

.. list-table:: Flow's timer, functional mode, ps
   :header-rows: 1

   * - Stage
     - core_clk setup (SS)
     - fabric_clk setup (SS)
     - core_clk hold (FF)
     - fabric_clk hold (FF)
     - other
   * - placement
     - +26.8
     - +225.6
     - not timed
     - not timed
     - 58.9% utilization
   * - clock tree
     - +11.8
     - +171.6
     - +10.0
     - +10.7
     - insertion 384.4 to 397.8 at registers
   * - global route
     - +19.9
     - +192.7
     - +5.8
     - +14.4
     - 3 tracks of horizontal overflow
   * - detailed route
     - +19.7
     - +198.1
     - +4.3
     - +8.6
     - 0 router violations, 0 antenna nets

The routed design has 39,193 um2 of cells and macros, 60.4% of the core, with LVT 18.2%, RVT 70.3%
and SLVT 11.4% of the cells. The clock tree reaches the core_clk registers from 384.4 to 397.8 ps and
the memories from 384.6 to 399.0 ps; the slowest clock edge at a pin is 48.4 ps at the flow's corner.
Global routing overflow fell from 20 tracks (run 07) to 3, all horizontal, and detailed routing cleared
it. The layout of commit e52e8de, between the two RTL changes, routed with +21.6 ps of setup and +7.9 ps
of hold at FF, 7.0% SLVT; the extra gates on the three ports moved repair enough to change both.

RTL freeze and the frozen outline
=================================

The RTL was frozen at commit 8f5dc5c (tag rtl-freeze), after the reset bypass change of run 08. Its
scan-inserted netlist sets the outline, which commit c1946d7 fixes in the floorplan:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - synthesized cells, flip-flops
     - 87,804, 27,555 (SLVT 7.5%)
   * - standard-cell area, scan flops in place
     - 16,306 um2
   * - macro area (12 x 351 + 24 x 702)
     - 21,067 um2
   * - core at 58%
     - 294.84 x 220.05 um (64,879 um2, 57.6% used by the netlist)
   * - die, 4:3, 2.16 um margins
     - 299.16 x 224.37 um, die_area_um2 67,122

The die's sides are whole numbers of rows, so the core comes out just above the area that 58% asks
for. The outline is 1.08 x 0.81 um larger than that of run 07, because the reset bypass added 39 um2
of cells, which moved the die to the next step of the grid.

The flow of commit e52e8de (the frozen outline, and the clock gates' test enables of run 09) took
9 minutes 55 seconds to detailed routing on 8 threads:

.. list-table:: Flow's timer, functional mode, ps
   :header-rows: 1

   * - Stage
     - core_clk setup (SS)
     - fabric_clk setup (SS)
     - core_clk hold (FF)
     - fabric_clk hold (FF)
     - other
   * - placement
     - +21.9
     - +172.0
     - not timed
     - not timed
     - 58.9% utilization
   * - clock tree
     - +20.0
     - +175.4
     - +10.0
     - +11.0
     - insertion 356.6 to 370.8 at registers
   * - global route
     - +22.0
     - +186.1
     - +9.3
     - +10.8
     - 8 tracks of horizontal overflow
   * - detailed route
     - +21.6
     - +179.6
     - +8.7
     - +7.9
     - 0 router violations, 0 antenna nets

The routed design has 100,246 standard cells (LVT 18.4%, RVT 74.6%, SLVT 7.0%) and 39,106 um2 of cells
and macros, 60.3% of the core. The clock tree reaches the core_clk registers from 356.6 to 370.8 ps and
the memories from 361.9 to 371.4 ps; the slowest clock edge at a pin is 60.4 ps at the flow's corner.
Global routing overflow fell from 20 to 8 tracks, all horizontal, and detailed routing cleared it.
The routed-layout gate (check_route), the Vt check and the scan shift simulation pass on this layout.

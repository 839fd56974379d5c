Compact derivative: three arrangements judged at global route
=============================================================

The frozen RTL was synthesized at 625 ps into build/compact/syn (87,712 cells, 27,555 of them
registers; the base's synthesis at 652 ps had 88,098) and laid out in the compact outline by the
scripts of flow/scutum_spgemm_compact. Each arrangement was judged at global route on overflow, the
congestion map, placed density per region and setup at SS, before any detailed route. Every figure
here is the flow's own timer, on 8 threads; the whole flow from synthesis to detailed route took
about 8 minutes.

Arrangement A: the plan's
-------------------------

The plan's arrangement, with the register block fenced into the east column beside the packer and
the AHB-Lite pins at the east end of the south edge. Global routing overflowed by 270 tracks, almost
all of it in the east column's south half (x 260 to 290 um, y 40 to 90 um), where the register block,
the packer and the AHB-Lite wires coming over engine 5's banks met. Of the nets named at the
overflowing edges, about 40% belonged to the packer or its repair buffers, about 18% to the register
block, and most of the rest were repair buffers between top-level cells.

.. image:: compact_congestion_first.png

The placement also showed the cost of the register block's place: the band-limit crossing from
u_regs.config_band_limit to u_sequencer.band_limit, whose other end feeds the pair generator in the
west, ran 230 um and missed its 625 ps bound by 341 ps after placement.

.. code-block:: text

   Placement: worst setup slack func_slow core_clk -190.9 ps
   u_sequencer.band_limit[17]$_SDFFE_PP1P_/D (SDFHx1_ASAP7_75t_SL)  599.43  940.47 -341.04 (VIOLATED)
   Global route: horizontal overflow of 77 tracks on 75 gcell edges
   Global route: vertical overflow of 193 tracks on 159 gcell edges

The cause is the arrangement, not the settings. The register block is small (174 um2) but its 95
pins (AHB-Lite and irq) and its crossings all lead away from the east edge: to the AHB-Lite pins and to the sequencer,
which serves the pair generator in the west. The fix moved it back to where the base has it.

Arrangement B: register block in the south operand channels
-----------------------------------------------------------

The register block left the east column, which now holds the packer alone, and the AHB-Lite pins,
irq, fabric_clk, fabric_rst_n and chain 15 moved under the operand region, as in the base. The
placer put the register block and the sequencer in the channel of the south B banks beside the
spine. Overflow fell to 42 tracks, and setup at global route was +5.4 ps.

The floorplan check then found 28 of the 291 operand pins beside a macro at the west edge. The pin
script had set their band two macro rows from each core edge, but the inner banks stand a few rows
further in (the middle strip is 35.8 um between the banks, not 39.42), so the ends of the band lay
beside the banks. No picture of this arrangement was kept.

Arrangement C: operand pins between the stacks as placed
--------------------------------------------------------

The pin script now takes the band from the placed operand banks. This is the layout of commit
ea79256, and detailed routing followed.

.. image:: compact_congestion.png

The remaining overflow lies in the middle strip between x 170 and 200 um, under engine 1's east
banks, where the distributor's buses to the eastern engines cross the sorter's lanes. The router
cleared it.

.. code-block:: text

   Global route: horizontal overflow of 41 tracks on 35 gcell edges
   Global route: vertical overflow of 5 tracks on 5 gcell edges
   Global route: worst setup slack func_slow core_clk 8.5 ps
   Global route: worst hold slack func_fast core_clk 7.2 ps
   Route: 0 nets break the antenna rules
   Route: 0 violations of the router's rules
   Route: core utilization 67.7%
   Route: worst setup slack func_slow core_clk 2.0 ps
   Route: worst setup slack func_slow fabric_clk 168.3 ps
   Route: worst hold slack func_fast core_clk 7.5 ps

The worst setup path at SS is the reset gate of op_tready: from the core reset synchronizer's
second stage through the bypass and the gate to the port, which the specification requires so that
no transfer completes on the edge at which a reset arrives. The synchronizer is clocked 51 ps later
than the mean arrival at the registers that the port budget counts from. The worst path between
registers has +14.3 ps (an engine adder's second stage).

.. image:: compact_routed.png

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - C
   * - setup SS after placement, ps
     - -190.9
     - -22.2
     - -144.0
   * - setup SS after the clock tree, ps
     - +11.9
     - +10.1
     - -39.3
   * - setup SS at global route, ps
     - +14.2
     - +5.4
     - +8.5
   * - hold FF at global route, ps
     - +6.4
     - +5.2
     - +7.2
   * - overflow, horizontal and vertical tracks
     - 77 and 193
     - 32 and 10
     - 41 and 5
   * - engine channels, placed density
     - 48.0 to 48.2%
     - 48.0 to 48.5%
     - 47.9 to 48.4%
   * - middle strip, placed density
     - 51.7%
     - 52.5%
     - 53.5%
   * - east column, placed density
     - 43.8%
     - 35.8%
     - 36.6%
   * - detailed route
     - not run
     - not run
     - 0 violations, setup +2.0 ps, hold +7.5 ps

Setup after placement and after the clock tree moves by over 100 ps between runs with nearly the same
netlist and placement, since repair at those stages works on estimated wires; the global-route
figure is the one that decided. Utilization is 64.6% for the scan-inserted netlist and 66.3% placed,
and the outline is 282.96 x 212.22 um (60,050 um2). The clock tree of C reaches core_clk's registers
from 371.6 to 386.4 ps and its memories from 373.7 to 386.1 ps. The SLVT share after routing is 13.2%
of cells.

What was not checked here: the flow's timer uses one corner per scene with the memories' typical view,
so the figures are estimates until sign-off (run 21).

Placement repair and clock tree
===============================

RTL and flow of commit 3956eb9 (85,958 synthesized cells). Placement now legalises once before
repair, since global placement leaves about 120 cells on the macros and legalising them after repair
moved some 60 um and lost the repair's gains. Repair runs in both modes at SS with a 15 ps setup
margin, and each cell then joins the engine fence it stands in: before that, a reset inverter shared
by the engines was pulled 150 um back into its own fence and failed by 266 ps.

The clock tree is one per clock, from LVT buffers with M5 wire RC and a 30 ps skew bound. The engine
fences are lifted first, because with them the tree builder could not put buffers in the channels
(2,600 buffers, 80 ps skew, clock-pin slews up to 230 ps). We tried hanging the memories' clock pins on
the register tree after building it, as is usual for scattered SRAMs, and dropped it: the nearest
register leaves were up to 140 um away and hold failed by 282 ps. On the one tree each memory gets its
own leaf buffer and its clock arrives within the registers' range.

.. list-table:: Slack at SS, functional mode (flow's own timer)
   :header-rows: 1

   * - Stage
     - core_clk setup
     - fabric_clk setup
     - hold at FF (core, fabric)
   * - placement, run 03 (no repair)
     - -166.4
     - +177.7
     - not measured
   * - placement
     - +15.7
     - +232.6
     - not measured
   * - clock tree
     - +12.3
     - +227.0
     - +1.9, +10.8

Shift mode has at least 2,180 ps of setup slack throughout. TNS is 0 after placement and after the
tree. The tree has 1,649 buffers on core_clk and 44 on fabric_clk, 17 ps of skew, registers reached
at about 360 ps, and the slowest clock pin at 52.5 ps at SS. About 3,600 hold buffers were added.
Utilization is 59.0% placed and 60.2% after the tree, and each engine channel is 47 to 51% full. The
equivalence check proves the clock-tree netlist, scan chains included, equal to the RTL.

The worst paths left are the operand inputs into the loader's beat buffer (+12 ps), which carry five
hold buffers each because the inputs' minimum delay of 0 at the mean clock arrival needs padding at
FF, then the loader's beat_left and beat_some, the fold adders' leading_zeros and the multiplier lanes'
second_product_sum, all logic depth within about 20 ps.

Not checked yet: sign-off's own slack, clock-slew and port-register skew checks, which need the routed
layout. The kit's FF RVT file for the SIMPLE cells is internally another library release, whose XOR2
and XNOR2 arcs do not match the SS cells, so the timer skips them at FF (STA-1122) and hold through
those cells at FF is not timed here.

Fixed tile: a new layout in the compact's slot
==============================================

The fold unit's schedule (run 33) adds registers to every merge engine, so the fixed tile could no
longer be a patch on the speed grade's routed database, which keeps its clock tree and scan chains.
make LAYOUT=compact600_fix1 eco synthesizes the patched RTL (rtl.patch, then fold.patch) with the
compact's settings, lays it out with the compact's scripts into build/compact_fix1 and runs the speed
grade's two rounds at 600 ps into build/compact600_fix1. Each stage took seconds to a few minutes at
eight threads.

Synthesis and floorplan
-----------------------

.. code-block:: text

   first form (two holding registers):  93,483 cells, 28,629 registers
   Floorplan: cells 17175 um2, macros 21067 um2, ... utilization 66.0%
   Error: floorplan.tcl, 48 the netlist fills 66.0% of the compact core

   second form (overwritten):           93,086 cells, 28,437 registers (the compact: 87,676 and 27,555)
   Floorplan: cells 17086 um2, macros 21067 um2, ... utilization 65.9%

Pins
----

The first layout of the second form ran with the compact's pin script, whose place_pins orders pins
by the netlist's connections: fabric_clk came out at x = 40.0 um against the compact's 17.0 um, so the
frozen check against the speed grade would fail on pins and pin order. slot_pins.tcl now puts every
signal pin where the compact's floorplan has it (LAYOUT=compact600_fix1 and compact_fix1 only):

.. code-block:: text

   Pins: 1003 pins placed as in build/compact/pnr/2_floorplan.def

The compact's floorplan script only sources it when PINS_FROM is set. Rebuilt after that change, the
compact's and the speed grade's routed DEFs are still equal to release 1.2's (35039019... and
186dfc5b...).

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS, core_clk (ps)
     - Hold FF, core_clk (ps)
     - Other
   * - placement, 625 ps
     - -24.6
     -
     - 67.7% of the core
   * - clock tree, 625 ps
     - +9.3
     - +3.0
     - core_clk mean 393.6 ps, fabric_clk 153.2 ps (the compact: 376.1 and 208.4)
   * - global route, 625 ps
     - +10.5
     - +6.7
     - overflow 36 horizontal and 1 vertical tracks (the compact: 41 and 5)
   * - detailed route, 625 ps
     - +9.4
     - +1.5
     - 0 violations, 69.1% of the core
   * - round 1, 600 ps
     - -20.0
     - +5.8
     - 567 added, 35 moved, 395 resized
   * - round 2, 600 ps
     - +0.8
     - +5.9
     - 0 added, 14 moved, 77 resized; no failing endpoint in either mode at SS or FF

The worst endpoint after round 2 is an operand input into the loader (u_loader.beat_data[81], +0.8
ps), as in the speed grade. A third round with the same settings gained nothing (+0.7 ps, one cell
resized) and is not kept.

Clock arrivals
--------------

A die balances its trees to the compact's insertion delay, which the sign-off configuration holds to
2 ps at every corner. The new trees do not land there: on the routed layout in the flow's timer at SS
the mean arrival at the registers is 374.4 ps for core_clk and 144.6 ps for fabric_clk, against the
compact's 357.2 and 201.8 ps. Two trial layouts of the same flow gave core_clk 352.9 and 405.4 ps and
fabric_clk 131.0 and 120.0 ps, so the trees' depth moves with the netlist and the placement.

Round 1 of the fixed tile (flow/scutum_spgemm_compact600_fix1/round1.tcl) therefore brings each mean to
the compact's after the speed grade's own fixes: it tries a delay buffer in front of the root and each
size of the top buffers, and keeps the closest.

.. code-block:: text

   ECO: fix core_clk mean arrival 374.4 ps against 357.2 ps
   ECO: fix clkbuf_0_core_clk from BUFx16f_ASAP7_75t_L to BUFx12f_ASAP7_75t_L
   ECO: fix core_clk mean arrival 372.6 ps against 357.2 ps
   ECO: fix fabric_clk mean arrival 144.6 ps against 201.8 ps
   ECO: fix clkbuf_0_fabric_clk from BUFx16f_ASAP7_75t_L to BUFx4_ASAP7_75t_L
   ECO: fix added fix1_fabric_clk_delay0 (BUFx4_ASAP7_75t_L) in front of the fabric_clk tree
   ECO: fix clkbuf_2_2_0_fabric_clk from BUFx12f_ASAP7_75t_L to BUFx24_ASAP7_75t_L
   ECO: fix clkbuf_2_0__f_fabric_clk from BUFx12f_ASAP7_75t_L to BUFx24_ASAP7_75t_L
   ECO: fix fabric_clk mean arrival 201.5 ps against 201.8 ps

fabric_clk reaches the compact's mean. core_clk is late, and a late tree can only gain what faster
buffers give. A first form also sized whole levels of the core_clk tree (levels 3 to 5), which brought
the mean to 362.9 ps but moved some registers against others: round 2 then ended at -14.2 ps of setup.
It is not kept, and core_clk stays 15.4 ps late in this timer.

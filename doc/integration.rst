Integration notes
=================

Scutum-SPGEMM is hardened flat and placed 64 times on the die. These notes give what the die must
provide around each copy, and what the hand-off views model, for both revisions of the block, for
its compact derivative, for the compact's speed grade at 600 ps and for the fixed tile, a new layout
at 600 ps in the compact's slot of the RTL with the reset-window fix and the fold unit's schedule.

Revisions
---------

Both revisions ship. They have the same RTL, logic, pins, macros and their places, power grid, clock
tree and outline; the ECO revision differs only in cell sizes, threshold voltages and added buffers.

.. list-table::
   :header-rows: 1

   * - Revision
     - Core clock
     - Layout
     - Views
   * - base
     - 652 ps (1.533 GHz)
     - build/pnr, from make signoff-base
     - build/views (make views)
   * - ECO, round 1
     - 625 ps (1.600 GHz)
     - build/eco1, from make eco on the base's routed database
     - build/views_eco (make eco-views)
   * - compact
     - 625 ps, also timed at 652 ps
     - build/compact/pnr, from make compact-route
     - build/compact/views (make compact-views)
   * - speed grade, round 2
     - 600 ps (1.667 GHz), also timed at 625 and 652 ps
     - build/compact600/eco2, from make compact600-eco on the compact's routed database
     - build/compact600/views (make compact600-eco-views)
   * - fixed tile
     - 600 ps (1.667 GHz), also timed at 625 and 652 ps
     - build/compact600_fix1/eco2, from make fix1-eco: the compact's flow on the patched RTL in
       build/compact_fix1, then the speed grade's rounds
     - build/compact600_fix1/views (make fix1-eco-views)

The ECO round added 483 cells (hold buffers) and resized 101, and moved one resized cell; every other
cell is where the base has it. A die that was laid out against the base's views needs no change to
its grid, bumps or pin plan for the ECO revision; its timing at 625 ps uses the ECO views.

The compact derivative is a different layout of the same RTL in a smaller outline, with its own pin
plan, grid and clock tree, so a die laid out for the base needs a new floorplan for it. Its section
below gives what differs. The speed grade is the compact after a timing ECO, and takes the compact's
slot with no change at the die. The fixed tile is a new layout of the RTL with the reset-window fix
and the fold unit's schedule, in the same slot. It is the tile to use on a new die of any bin.

Clocks and resets
-----------------

core_clk comes from the memory-fabric clock and fabric_clk from the 800 MHz fabric. They are
asynchronous, and the block synchronizes every crossing itself. The operand source and the result
writer must share core_rst_n with the block, so that a core reset abandons a job on all three at once
and neither side holds a beat of it afterwards. Each reset must last at least two cycles of its clock.

The die's clock tree must allow for the block's own insertion delay. The figures below are sign-off's
mean arrival at the registers, from the clock ports, at each corner (run 17); the spread is the skew over the
registers at SS. The ECO left the tree as it was, so both revisions give the same figures within
0.1 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
     - Spread at SS
   * - core_clk
     - 335 ps
     - 250 ps
     - 203 ps
     - 22.3 ps (port registers within 6.2 ps of the mean)
   * - fabric_clk
     - 121 ps
     - 88 ps
     - 69 ps
     -

Each reset also reaches outputs through logic alone: core_rst_n gates op_tready and res_tvalid, and
fabric_rst_n gates irq, so that no transfer completes on the edge at which the reset arrives. The block
bounds each path to the cycle in which the reset falls, less the port's output delay. The timing models
carry the three paths as combinational arcs, without the OCV derate, but Liberty cannot carry their
bound, so the top must give each path a set_max_delay of its own, from the reset's source through the
block to the register that samples the output. The block's own figures, with the derate, from the
views' sessions, are the same in both revisions:

.. list-table::
   :header-rows: 1

   * - Arc
     - SS
     - TT
     - FF
     - Bound at 652 ps / 625 ps
   * - core_rst_n to op_tready
     - 174.7 ps
     - 128.7 ps
     - 102.6 ps
     - 326.0 / 312.5 ps
   * - core_rst_n to res_tvalid
     - 275.7 ps
     - 205.9 ps
     - 168.3 ps
     - 391.2 / 375.0 ps
   * - fabric_rst_n to irq
     - 159.5 ps
     - 106.5 ps
     - 76.7 ps
     - 625.0 ps

Release is synchronized inside the block, so the die needs no reset sequencing between the two
domains, and the release of fabric_rst_n may be asynchronous to fabric_clk. When it rises close to the
fabric_clk edge that samples an address phase to the block, that transfer may or may not take effect.
Either way it completes after the internal release, with OKAY, or with ERROR for a START that is
refused, and a read that does not take effect returns zero. After core_rst_n rises, the fabric side
shows STATUS.CORE_IN_RESET for a few cycles; software waits for it to clear before START. With
test_mode = 1 both resets bypass their synchronizers, which scan test relies on, and
jobs otherwise run as in functional mode.

Ports
-----

Operand pins are on the west edge, result pins on the east, and AHB-Lite, irq, clocks, resets and scan
on the south. The block's port budgets assume the operand source two tiles away (inputs and op_tready
at 50% of the core period: 326 ps at 652 ps, 312.5 ps at 625 ps), the result writer adjacent (40%:
260.8 ps and 250 ps), and AHB-Lite inputs arriving 560 ps and outputs required 625 ps into the fabric
cycle. Port budgets count from the mean clock arrival at the registers above. Each port is timed with
a BUFx4_ASAP7_75t_R driver and a 5 fF load, and every port has a buffer of its own next to its pin.

The timing models are written from an SDC without the driving cell, since the model writer would
count the clock port's driver into every arc; the top adds its own drivers.

Power
-----

The block's grid has VDD and VSS pins on its M8 and M9 straps, which the abstract gives as they are
in the layout, and the die's grid joins them on either layer. The block's M9 straps run on a 40 um
pitch for each rail (7 VDD and 8 VSS straps). The static IR-drop figure assumes the die's bumps on a
40 um pitch for each rail, each a 16 um pad over an M9 strap, with the ground rows half a pitch from
the supply rows: sign-off fed the grid at 210 VDD and 200 VSS points, five along each pad
(signoff/scutum_spgemm.bumps.toml, written from the routed DEF by make power-sources). On the worst
rail the base drops 0.97% (6.8 mV) and the ECO revision 1.00% (7.0 mV), against the limit of 2.5%
(run 17). Because the die's and the block's drops add,
the die's own share of the supply budget must be set with the block's figure in mind.

Power on the sign-off workload, at TT, is 185.9 mW for the base at 652 ps (macros 120.5 mW, clock
25.7 mW, leakage 0.18 mW) and 188.6 mW for the ECO revision at 625 ps (macros 120.6 mW, clock 26.7 mW,
leakage 0.18 mW), both from run 17. It is an estimate: the memories' power is the specification's
figure (4 mW for each fakeram_256x64, 2 mW for each fakeram7_256x32), and their timing views are
typical only.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - How it is written
   * - LEF
     - the routed database's abstract, with the supply pins checked against the layout's DEF
   * - Liberty, slow, typical and fast
     - the timer's model of the routed block, one corner a session, with the extracted parasitics and
       the SDC without driving cells; each must carry the three reset arcs
   * - SPEF
     - extracted in the slow session from the routed database; the kit has one set of rules for every
       corner
   * - SDC
     - the functional mode as the timer read it, at the revision's period
   * - netlist
     - the routed netlist, without taps and fillers
   * - GDS
     - the routed DEF merged with the kit's cell layouts; the memories are empty cells

Not checked
-----------

- The memories have typical timing views only, so every path that touches them, and power and IR
  drop, are estimates.
- Sign-off's DRC runs on 138 of the die's 690 windows. Further draws on other windows (two on the
  base, one on the ECO revision, runs 13 and 18) found no marker either, but the whole die was not run.
- The views were not timed again inside a top, and flat timing across a top has not been run.
- The base's hold slack at FF is 1.9 ps, at the operand banks' data inputs, and the ECO revision's is
  8.1 ps (run 17). A die that times the block flat, with its own clock arrival and parasitics, can
  read that hold a few picoseconds worse than the block alone does, and the base leaves little room
  for it. The die should check those inputs on the base first.
- Sign-off has no antenna rules for this kit.
- The speed grade's DRC ran on sign-off's default draw of windows only (runs 26 and 27), and so did
  the fixed tile's (runs 29 and 30).

Compact derivative
------------------

The compact tile is 282.96 x 212.22 um (60,050 um2, 89.5% of the base's die), 4:3 like the base. It is
closed at 625 ps, and the flow's timer finds no failing endpoint at 652 ps either (setup +15.5 ps at
SS, hold +7.5 ps at FF, both modes), so one tile serves dies with either memory bin. A die at 652 ps
uses the same views; their arcs do not depend on the period, and only the SDC (written at 625 ps) and
the port budgets, which are shares of the period, change. Figures are from run 21.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Position from the die's lower left corner
     - Layers
   * - op_* (291)
     - west
     - y 87.4 to 123.1 um, between the operand banks
     - M4, M6
   * - res_* (579)
     - east
     - y 44.4 to 122.2 um
     - M4, M6
   * - ahb_*, irq, fabric_clk, fabric_rst_n, scan_in[15], scan_out[15]
     - south
     - x 2.2 to 47.6 um, under the operand region
     - M5, M7
   * - core_clk, core_rst_n, scan_en, test_mode
     - south
     - x 47.8 to 52.0 um, at the foot of the spine
     - M5, M7
   * - scan_in[0:14], scan_out[0:14]
     - south
     - under each chain's slice of the core
     - M5

The supply pins are the M8 and M9 straps of its own grid, as in the base, with 7 VDD and 7 VSS straps
on M9 at a 40 um pitch. The IR-drop figure assumes the same bumps as the base's on that pitch, fed at
175 VDD and 140 VSS points (signoff/scutum_spgemm_compact.bumps.toml, from make compact-power-sources):
1.21% (8.5 mV) on VSS and 1.08% on VDD. The higher figure than the base's follows from about 17% more
power density.

.. list-table::
   :header-rows: 1

   * - Clock, mean arrival at the registers
     - SS
     - TT
     - FF
     - Spread at SS
   * - core_clk
     - 333 ps
     - 250 ps
     - 204 ps
     - 24.2 ps (port registers within 10.4 ps of the mean)
   * - fabric_clk
     - 189 ps
     - 138 ps
     - 109 ps
     -

The port timing that its views model is the base's at 625 ps: operand inputs and op_tready at
312.5 ps, the result stream at 250 ps, AHB-Lite at 560 and 625 ps, with the same drivers and loads.
The reset arcs, from the views' sessions, are:

.. list-table::
   :header-rows: 1

   * - Arc
     - SS
     - TT
     - FF
     - Bound at 625 ps
   * - core_rst_n to op_tready
     - 177.8 ps
     - 136.7 ps
     - 114.1 ps
     - 312.5 ps
   * - core_rst_n to res_tvalid
     - 237.9 ps
     - 177.8 ps
     - 143.6 ps
     - 375.0 ps
   * - fabric_rst_n to irq
     - 171.1 ps
     - 114.4 ps
     - 82.5 ps
     - 625.0 ps

Power on the sign-off workload at 625 ps, at TT, is 193.6 mW (macros 120.6 mW, clock 31.2 mW, leakage
0.22 mW), an estimate on the same grounds as the base's. Hold at FF is 7.6 ps, so a die that times
the compact flat keeps some margin at its worst inputs. The compact was signed off in run 21 and
released in release 1.1 (run 23, commit 8c04d54), whose release run gave the same figures.

Speed grade at 600 ps
---------------------

The speed grade serves the 10.0 Gb/s stack bin, whose core clock is 1.667 GHz (600 ps). It is the
compact's routed database after two timing ECO rounds, so it takes the compact's slot exactly: the
same outline, pins and pin order, macros and their places, power grid and supply pins, and clock
tree. Its abstract equals the compact's in outline, all 1,005 pins and the supply pins (make
compact600-check-abstract); only the obstructions by the west edge differ, where the op_tready reset
gate was moved. A die laid out for the compact takes it with no change to its floorplan, bumps, feed
points or pin plan, and its clock tree stays balanced to the same insertion delay:

.. list-table::
   :header-rows: 1

   * - Clock, mean arrival at the registers
     - SS
     - TT
     - FF
     - Compact (run 21), SS, TT and FF
   * - core_clk
     - 332.6 ps
     - 249.8 ps
     - 204.2 ps
     - 332.6, 249.8 and 204.2 ps
   * - fabric_clk
     - 189.1 ps
     - 137.7 ps
     - 108.8 ps
     - 189.1, 137.7 and 108.8 ps

Its views model the port timing at 600 ps: operand inputs and op_tready at 300 ps from the outside,
the result stream at 240 ps, AHB-Lite at 560 and 625 ps, with the same drivers and loads. The reset
arcs, from the views' sessions, are:

.. list-table::
   :header-rows: 1

   * - Arc
     - SS
     - TT
     - FF
     - Bound at 600 ps
   * - core_rst_n to op_tready
     - 185.7 ps
     - 143.4 ps
     - 119.9 ps
     - 300 ps
   * - core_rst_n to res_tvalid
     - 256.3 ps
     - 189.5 ps
     - 151.5 ps
     - 360 ps
   * - fabric_rst_n to irq
     - 171.1 ps
     - 114.4 ps
     - 82.5 ps
     - 625 ps

Power on the sign-off workload at 600 ps, at TT, is 196.7 mW (macros 120.6 mW, clock 32.5 mW,
leakage 0.22 mW), an estimate on the same grounds as the base's. The static drop on the worst rail is
1.23% (8.6 mV) with the compact's feed points (signoff/scutum_spgemm_compact.bumps.toml), against
1.21% for the compact, so the die's share of the supply budget is set as for the compact.

One layout serves all three bins. The speed grade meets 600 ps in both timers, and the flow's timer
finds no failing endpoint at 625 ps or 652 ps either, in both modes at SS and FF (+22.6 ps and +36.1 ps
of setup at SS). A die of a slower bin can take the speed grade's views with its own SDC period, or
keep the compact's. Hold at FF is 7.6 ps in sign-off, as in the compact. Figures are from run 26, and
release 1.2 (run 27, commit ef1080f) gave the same.

Fixed tile
----------

The fixed tile carries two changes to the RTL (the interface document's erratum of the released
tiles). The fabric's copy of the core's in-reset flag is taken by a synchronizer without reset, so a
fabric reset that ends while the core is in reset no longer opens a window in which STATUS shows
CORE_IN_RESET = 0 and a START is taken and then abandoned. The fold unit's schedule never holds the
merge tree, whatever the keys' terms, so a pass keeps to the bound of the specification's section
Merge rate. The schedule adds about 150 registers to each engine, so the tile is a new
layout, with its own cells and clock tree, in the compact's slot: the same outline, pins and pin order,
macros, power grid and supply pins. A die laid out for the compact or the speed grade takes it with no
change to its floorplan, bumps, feed points or pin plan.

The fixed tile is signed off at 600 ps (run 36): setup +8.4 ps at SS, hold +7.7 ps at FF. Its clock
trees are its own, built and then matched at the root so that a die that balances its trees to the
compact's insertion delay needs no change. Sign-off's mean arrivals at the registers:

.. list-table::
   :header-rows: 1

   * - Clock, mean arrival at the registers
     - SS
     - TT
     - FF
     - Compact (run 21), SS, TT and FF
   * - core_clk
     - 331.5 ps
     - 250.5 ps
     - 205.9 ps
     - 332.6, 249.8 and 204.2 ps
   * - fabric_clk
     - 187.3 ps
     - 137.7 ps
     - 110.0 ps
     - 189.1, 137.7 and 108.8 ps

Each stays within 2 ps of the compact's, early at SS and late at FF by up to 1.8 ps. Its tree's skew is
27.0 ps and its port skew 12.6 ps. Its views (build/compact600_fix1/views, make fix1-eco-views) model
the port timing at 600 ps as the speed grade's do. The reset arcs, from the views' sessions, are:

.. list-table::
   :header-rows: 1

   * - Arc
     - SS
     - TT
     - FF
     - Bound at 600 ps
   * - core_rst_n to op_tready
     - 178.3 ps
     - 128.2 ps
     - 100.1 ps
     - 300 ps
   * - core_rst_n to res_tvalid
     - 216.0 ps
     - 160.1 ps
     - 128.7 ps
     - 360 ps
   * - fabric_rst_n to irq
     - 133.7 ps
     - 88.0 ps
     - 62.4 ps
     - 625 ps

Power on the sign-off workload at 600 ps, at TT, is 191.0 mW (macros 120.6 mW, clock 27.6 mW, leakage
0.19 mW), an estimate on the same grounds as the base's, and the static drop on the worst rail is 1.21%
(8.5 mV) with the compact's feed points. The flow's timer finds no failing endpoint at 625 ps or 652 ps,
in both modes at SS and FF, so the fixed tile serves every bin.

A die that carries one of the four tiles released before release 1.3 has the reset-window defect when the fabric reset ends while the
core is in reset, or within its few in-reset cycles after core_rst_n rises, and software makes an
access to STATUS or CONTROL within two fabric cycles after the block releases the fabric reset
internally. A power-on that releases fabric_rst_n first is the usual case. Software on such a die
waits at least four fabric_clk cycles (5 ns) after fabric_rst_n rises before its first access to STATUS
or CONTROL. Where that wait cannot be arranged, a START that is followed at once by ABANDONED started
no job, and software clears IRQ_STATUS.ABANDONED, waits for CORE_IN_RESET to clear and writes START
again. A die with either fixed tile needs neither. The merge-rate fault of all five released tiles
needs no action at the die or in software: results are the same, and passes with many keys of three
or four terms in a group take longer.

Software
--------

Software writes BAND_LIMIT, then START, streams the job, and waits for IRQ_STATUS.DONE. The software
that cuts tiles keeps inside the job limits of the interface document, since a job that breaks one ends
with an error and no results.

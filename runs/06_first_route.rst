First routing trial
===================

A trial of the routing stages of commit 4b6c224, run before that commit on the RTL of the working tree
at the time, which held part of the engine change later committed as 7fbbcf3. Its figures show
that the floorplan routes; they are not figures of a committed revision.

Global routing first overflowed in front of the middle engines, where the two rows of 20 um engine
mouth strips left the distributor and the buses to the eastern engines an 11 um corridor. The strips
are now 10 um deep and placement runs routability-driven with the routing layers' capacity. Global
routing then left 20 tracks of horizontal overflow on 19 gcell edges and no vertical overflow, and we
let detailed routing resolve it.

.. list-table:: Flow's timer, estimated and extracted parasitics, SS and FF
   :header-rows: 1

   * - Stage
     - core_clk setup (SS)
     - fabric_clk setup (SS)
     - hold at FF (core, fabric)
     - overflow
     - router violations
   * - global route, before repair
     - -1.3
     -
     -
     - 20 tracks
     -
   * - global route
     - +14.4
     -
     -
     - 20 tracks
     -
   * - detailed route
     - +16.9
     - +183.8
     - +5.3, +4.5
     -
     - 0

Detailed routing took 33 s on 8 threads, no net breaks an antenna rule, and core utilization is 60.7%.
A partial sign-off run on this layout passed placement, grid, macros and slack (42 items, with
extracted parasitics; paths through the memories are estimates since their views are typical only),
and failed electrical on port_buffers: 267 ports met logic with no buffer between. Placement now
puts a buffer at every switching port. The rest of that run (clocks, power, ir, routing, drc, lvs,
crossings, structure) had not finished when this record was written.

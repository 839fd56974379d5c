ECO round 1 at 625 ps
=====================

Round 1 (make eco, flow/scutum_spgemm/eco.tcl, into build/eco1) started from the routed base of
commit 6f53dbf with the core clock at 625 ps. The failing paths before it and their causes are in run
14: two endpoints at SS, the worst -9.9 ps through the sequencer's ripple sum of an engine's pass
count behind two hold buffers, the other -6.6 ps in a leaf prefetch pointer, and 17 endpoints within
10 ps.

The fix
-------

Setup repair aimed at +10 ps at SS with sizes, threshold-voltage swaps, buffers, pin swaps and clones,
no buffer removal and no clock changes. It resized 28 cells (3 up, 6 down, 19 to another threshold
voltage) and added nothing. Hold repair at both corners aimed at +5 ps, and padded the endpoints that
met it narrowly (the operand banks' data inputs among them) with 483 hold buffers and 77 resized cells.
The new and resized cells were legalized with every other cell of the base locked in its place, 1,111
nets were routed again, and the router ended with no violation and no antenna.

.. code-block:: text

   ECO: 110936 cells at the start, fillers aside
   ECO: 3166 clock nets and 30755 cells on them kept
   ECO: 563 cells new or resized to another footprint
   ECO: 483 cells added, 1 moved, 101 resized, 0 removed, of 110936
   ECO: 1111 nets to route again
   ECO: 0 violations of the router's rules

The 110,936 cells are every instance of the base but fillers: 99,822 standard cells, 11,078 tap cells
and 36 macros. The moved cell is a resized cell of another width, which legalization shifted; no other
base cell moved. Added plus moved cells are 484, 0.48% of the base's 99,822 standard cells.

Before and after
----------------

Flow's timer on extracted parasitics at 625 ps (make eco-timing), and the project's own checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - base at 625 ps
     - round 1
   * - setup WNS, TNS, failing endpoints (func, SS)
     - -9.9 ps, -16.5 ps, 2
     - +10.2 ps, 0, 0
   * - endpoints within 10 ps of setup (func, SS)
     - 17
     - 0
   * - hold, func SS / FF
     - +23.4 / +3.2 ps
     - +24.9 / +8.8 ps
   * - hold, shift SS / FF
     - +23.4 / +3.2 ps
     - +24.9 / +8.8 ps
   * - cells added, moved, resized
     -
     - 483, 1, 101
   * - SLVT share (make eco-check-vt)
     - 10.4% of 99,822
     - 10.3% of 100,305
   * - router violations, unrouted nets (make eco-check-route)
     - 0, 0
     - 0, 0
   * - supply wires, vias, pins and macros against the base (make check-frozen)
     -
     - 0 differences
   * - equivalence with the RTL (make eco-eq)
     - EQUIVALENT
     - EQUIVALENT
   * - scan shift simulation (make eco-check-scan)
     - 16 of 16 chains
     - 16 of 16 chains

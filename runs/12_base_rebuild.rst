Base rebuild: every arc timed at FF, supply pins on M8
=====================================================

The base revision was rebuilt in its frozen outline from the unchanged RTL of the freeze (9d0aba4),
with three changes to the synthesis and layout settings (commits 28cd080, b39693f and 6f53dbf). The
layout of commit 6f53dbf is the database that the timing ECO starts from.

Untimed arcs at FF
------------------

The kit's FF RVT Liberty of the simple cells is a later release than its SS and TT files. Its XOR2 and
XNOR2 cells have six arcs where the SS and TT files have four (a non-unate arc from each input on top
of the two unate ones). With the slow and fast corners loaded in one session, the flow's timer cannot
link those arcs across the corners and passes them by:

.. code-block:: text

   [WARNING STA-1122] asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XNOR2x1_ASAP7_75t_R A to Y: the linked cell
   has no such group, so it is passed by.

A comparison of every arc of every cell of the SIMPLE, AO, OA, INVBUF and SEQ files across SS, TT and
FF, in each flavour, found only the RVT XOR2, XNOR2 (x1, x2, xp5) and HAxp5 cells different. The xp5
cells were already kept out. The routed netlist of 9d0aba4 held 687 instances of the other four
(XOR2x1 44, XOR2x2 359, XNOR2x1 49, XNOR2x2 235), so hold through them was not timed at FF in the
flow. Sign-off's own timing logs of run 11 (one corner a session) show no STA-1122, only STA-1010 for
the two asynchronous clocks.

Synthesis and every repair step now keep those four cells out, with the reason beside the setting; the
LVT and SLVT flavours agree at every corner and take their place. The rebuilt routed netlist has none of
them, and the cts, groute, route and views logs have no STA-1122.

Supply pins
-----------

The power grid script now makes the M8 straps supply pins as well as the M9 ones (define_pdn_grid
-pins), so that the hand-off LEF's supply pins are the layout's own. The views session had added M8
pins to its copy of the design only. The grid's wires and vias are otherwise as before.

Reset port buffers
------------------

A sign-off timing run on the first rebuild (commit b39693f, through an ECO round on it) failed one
electrical item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1522 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: fabric_rst_n

The reset bypass cells are dont_touch from the floorplan on, and buffer_ports leaves a port unbuffered
when one of its loads is a kept cell (RSZ-0085 in the placement log). The run of 9d0aba4 had passed
only because repair had later put a buffer in front of every load of that port. The placement stage
now lets the bypass go for buffer_ports alone (6f53dbf), so both reset ports drive one input buffer
each. That first rebuild had setup +13.7 ps at SS and hold +7.1 ps at FF in the flow's timer.

Figures
-------

The flow's timer on extracted parasitics, routed, at 652 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - 9d0aba4 (run 11)
     - rebuilt base
   * - setup, func SS, core_clk / fabric_clk
     - +19.7 / +198.1 ps
     - +17.1 / +147.6 ps
   * - hold, func FF, core_clk / fabric_clk
     - +4.3 / +8.6 ps
     - +3.2 / +8.8 ps
   * - RVT XOR2 and XNOR2 instances
     - 687
     - 0
   * - synthesized cells
     - 87,728
     - 88,098 (synthesis's count)
   * - global route overflow
     - 3 tracks
     - 1 horizontal track on 1 gcell edge
   * - router violations, antenna
     - 0, 0
     - 0, 0
   * - utilization routed
     - 60.4%
     - 60.1%
   * - SLVT share (make check-vt)
     - 11.4% of 99,815
     - 10.4% of 99,822

The worst hold is again at the operand banks' data inputs at FF, now +3.2 ps:

.. code-block:: text

   u_loader.a_wr_data[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)           186.0
   u_loader.a_wr_data[30]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)     44.5   230.5
   _12578_/Y (INVx5_ASAP7_75t_R)                               16.8   247.3
   g_set[0].g_a_bank[0].u_bank.u_ram/wd_in[30] (fakeram7_256x32) 15.3   262.6
   g_set[0].g_a_bank[0].u_bank.u_ram/clk                             219.2 (with 8 ps uncertainty, -17.8 ps CRPR)
   library hold time                                           50.0   259.5
   slack                                                              3.2

The bank is clocked 33 ps after the loader's register, and its typical-only view asks 50 ps of hold
at every corner. The path is three cells long, and the groute stage's hold repair aims at 5 ps on the
estimated wires; routed, 3.2 ps are left. Hold stays
positive, so the base keeps it; the ECO round pads such endpoints to 5 ps.

Not checked in this run: sign-off (run 13 is the whole run on this database).

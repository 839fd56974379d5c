Base rebuild: every arc timed at FF, supply pins on M8
=====================================================

The base revision was rebuilt in its frozen outline from the unchanged RTL of the freeze (9d0aba4),
with two changes to the synthesis and layout settings (commits 28cd080 and b39693f). This is the
database that the timing ECO starts from.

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
     - +13.7 / +173.9 ps
   * - hold, func FF, core_clk / fabric_clk
     - +4.3 / +8.6 ps
     - +7.1 / +10.4 ps
   * - RVT XOR2 and XNOR2 instances
     - 687
     - 0
   * - synthesized cells
     - 87,728
     - 88,098 (synthesis's count)
   * - global route overflow
     - 3 tracks
     - 5 horizontal tracks on 5 gcell edges
   * - router violations, antenna
     - 0, 0
     - 0, 0
   * - utilization routed
     - 60.4%
     - 60.4%
   * - SLVT share (flow's count)
     - 11.4%
     - 10.4%

Hold at FF is thicker, since the operand banks' data inputs now pass through cells that are timed with
their FF arcs. The worst hold is still at the fast corner, on core_clk.

Not checked in this run: sign-off (run 13 is the whole run on this database).

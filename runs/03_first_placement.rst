First placement
===============

The first placement of the full design, with the floorplan and placement scripts of commit 00ede81 on
the clock-gated netlist (99,830 cells), reported core_clk at -166.4 ps at SS. That placement ran no
timing repair, so the report mixed wires that repair would buffer with paths whose logic was too deep
for any placement. We read the worst endpoints and their full paths to tell the two apart.

.. code-block:: text

    u_sequencer.pass_groups[0]/D                                    -166.40
    u_packer.beat_slot[4][18]/D                                     -137.60
    g_engine[3].u_engine.u_prefetch.g_input[0].u_queue.head_triple  -108.62
    g_lane[5].u_mult_lane.second_exponent_sum[7]/D                  -107.80
    res_tvalid (output, reset bound)                                 -87.69
    scan_out[7] (output)                                             -68.75
    op_tready (output, reset bound)                                  -65.00

Diagnosis and fixes
-------------------

- The sequencer ORed the six engines' pass_busy flags straight into its pass state machine, across
  the die. The flags now meet in a register (commit dd248ae).
- The packer selected one of six engines' drain words, which travel up to 250 um, and ran its slot
  logic in the same cycle. A two-word capture queue now takes the word first (commit 43525e7).
- The multiplier lane's first stage began the product right behind the pair generator's lane
  registers, whose wires fan out to eight lanes. The first stage now only registers the operands
  (commit 4a6d3eb).
- The engine's prefetch queues sat behind extra capture registers; the engine trim feeds the queues
  straight from the macros and shortens the queues (commit b07eb72).
- scan_out[7] carries a 50% budget in functional mode, and its chain ended far from its pin. Chains
  are now ordered as snakes that end at their scan_out pin (commit 3956eb9).
- The reset bound ran from core_rst_n through the synchronizer to the gated ports, and the reset pin
  sat behind the run banks. core_clk and core_rst_n moved to the foot of the spine between the operand
  banks and the engines, and the synchronizer to its head (commit 3956eb9). The same bound had also
  covered every synchronous reset; those now get two periods, since a reset lasts two cycles (commit
  a8709e0).

.. list-table:: Paths before and after
   :header-rows: 1

   * - Path
     - Before (ps)
     - After (ps)
   * - sequencer pass_groups
     - -166.4
     - not among the worst; design worst +15.7
   * - packer beat_slot
     - -137.6
     - not among the worst
   * - prefetch head_triple
     - -108.6
     - not among the worst
   * - multiplier second_exponent_sum
     - -107.8
     - not among the worst
   * - res_tvalid, reset bound
     - -87.7
     - +91 after the clock tree
   * - op_tready, reset bound
     - -65.0
     - +78 after the clock tree
   * - scan_out[7]
     - -68.8
     - not among the worst

The "after" figures are from run 04.

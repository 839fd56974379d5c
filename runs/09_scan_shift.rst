Scan shift simulation
=====================

The first scan shift simulation (make check-scan) ran on the routed netlist of commit 4b6c224 with the
kit's cell models. The trace found 16 chains of 1,815 to 1,816 flops on core_clk and one of 305 on
fabric_clk, every scan flop on a chain, and no stage that inverts apart from SDFHx1's own QN. The
simulation then failed every chain:

.. code-block:: text

   Scan trace: warning: 1836 clock gates with SE not on scan_en, in front of 13547 chain flops,
     g_engine[0].u_engine.clockgate$_1 the first
   FAIL chain 0: 1815 flops, length -1, flush 5446 wrong, unload 1816 wrong, states 3630 wrong
   ...
   Scan shift: 16 chains, 0 passed, 16 failed

Synthesis ties the test enable of every clock gate that it infers to a TIELO cell. Only the nine
gates that the RTL instantiates had SE on scan_en. In shift mode the other 1,836 gates were enabled by
whatever the flops being shifted held, so half of the chain flops missed clock edges and unknown
values ran out of every chain. Commit 0dada81 connects the SE pin of every ICG to the scan enable net
in the floorplan stage, beside the scan flops' SE pins, and removes the ties left without loads. The
functional mode holds scan_en at 0, as the ties did, so equivalence is unchanged.

On the routed netlists of the frozen outline (commits e52e8de and 9d0aba4) every chain passes:

.. code-block:: text

   PASS chain 0: 1815 flops, length 1815, 7262 bits out, 3630 states
   PASS chain 1: 1816 flops, length 1816, 7266 bits out, 3632 states
   ...
   PASS chain 15: 305 flops, length 305, 1222 bits out, 610 states
   Scan shift: 16 chains, 16 passed, 0 failed

make check-scan-fails swaps two stages of chain 3 and cuts chain 12 in a copy of the netlist. The
trace refuses the copy, and against the good chain file exactly those two chains fail. The check
cannot see a swap of two stages 4, 8, 12 or more apart, since its two stage patterns repeat.

Integration notes
=================

Scutum-SPGEMM is hardened flat and placed 64 times on the die. These notes give what the die must
provide around each copy.

Clocks and resets
-----------------

core_clk comes from the memory-fabric clock and fabric_clk from the 800 MHz fabric. They are
asynchronous, and the block synchronizes every crossing itself. The operand source and the result
writer must share core_rst_n with the block, so that a core reset abandons a job on all three at once
and neither side holds a beat of it afterwards. Each reset must last at least two cycles of its clock.

Each reset also reaches outputs through logic alone: core_rst_n gates op_tready and res_tvalid, and
fabric_rst_n gates irq, so that no transfer completes on the edge at which the reset arrives. The block
bounds each path to the cycle in which the reset falls, less the port's output delay (326 ps from
core_rst_n to op_tready at 652 ps). The timing models carry the three paths as combinational arcs,
without the OCV derate, but Liberty cannot carry their bound, so the top must give each path a
set_max_delay of its own, from the reset's source through the block to the register that samples the
output.

Ports
-----

Operand pins are on the west edge, result pins on the east, and AHB-Lite, irq, clocks, resets and scan
on the south. The block's port budgets assume the operand source two tiles away (inputs and op_tready
at 50% of the core period), the result writer adjacent (40%), and AHB-Lite inputs arriving 560 ps and
outputs required 625 ps into the fabric cycle. Each port is timed with a BUFx4_ASAP7_75t_R driver and a
5 fF load.

Power
-----

The block's grid has VDD and VSS pins on its M8 and M9 straps, which the abstract gives as they are
in the layout, and the die's grid joins them on either layer. The block's static IR-drop
limit of 2.5% per rail assumes the die's bumps on a 40 um pitch for each rail, each a 16 um pad over an
M9 strap. Because the die's and the block's drops add, the die's own share of the supply budget must
be set with the block's measured figure in mind.

Software
--------

Software writes BAND_LIMIT, then START, streams the job, and waits for IRQ_STATUS.DONE. The software
that cuts tiles keeps inside the job limits of the interface document, since a job that breaks one ends
with an error and no results.

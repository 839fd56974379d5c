First synthesis
===============

Synthesis of the full design at the slow corner and 652 ps, MERGE_ENGINES = 6, RTL at commit b1ac901,
every register kept, no clock gates inferred.

.. list-table:: Cells per unit against the plan
   :header-rows: 1

   * - Unit
     - Plan
     - Synthesized
     - Flip-flops
   * - merge engine (x6)
     - 8,000 each
     - 13,197 each (79,182)
     - 3,334 each
   * - pair generator
     - 4,000
     - 9,822
     - 1,970
   * - operand loader
     - 2,500
     - 10,300
     - 3,509
   * - sorter
     - 9,000
     - 8,711
     - 3,072
   * - multiplier lane (x8)
     - 600 each
     - 576 each
     - 174 each
   * - distributor
     - 6,000
     - 3,185
     - 732
   * - result packer
     - 2,000
     - 3,540
     - 948
   * - registers and sequencer
     - 3,500
     - 2,024
     - 592
   * - top-level inverters
     -
     - 2,770
     -
   * - total
     - 80,000
     - 124,310
     - 32,223

The synthesis estimate missed the core clock by 55 ps, worst in the loader (beat_pos to pick_free_a).
The engines, the loader's k-step records and the pair generator's record select are far over the
plan. Most of the excess is hold multiplexers in front of wide registers with enables: the records,
the prefetch queues and the fold line.

Decision
--------

MERGE_ENGINES stays at 6. The count nearest 80,000 cells would be 3, but the merge-rate goal of 5.4
triples per pass cycle needs six engines at about 0.95 triples a cycle each, and the specification
plans 36 macros. The size is brought down instead: clock gates are inferred on enables of eight bits
or more (run 02), and the engine and loader are being trimmed. The ceiling of 160,000 synthesized cells
is not at risk; sign-off's capacity on this machine (about 110,000 cells) is what the trimming aims at.

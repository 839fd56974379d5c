Clock gating in synthesis
=========================

The first synthesis spent most of its excess cells on multiplexers that hold wide registers. Synthesis
now turns every enable of eight bits or more into an ICGx1 clock gate. Same RTL as run 01 (commit
b1ac901), synthesis settings of commit 273dc4e.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - cells
     - 124,310
     - 99,830
   * - merge engine, each
     - 13,197
     - 10,433
   * - operand loader
     - 10,300
     - 6,042
   * - pair generator
     - 9,822
     - 7,727
   * - estimated miss at 652 ps
     - 55 ps
     - 30 ps
   * - SLVT share
     - 6.4%
     - 7.1%

The equivalence check proves the gated netlist equal to the RTL (EQUIVALENT, exit 0, 1.5 minutes).
A synchronous reset is part of each register's enable, so every inferred gate is open during reset,
as the specification requires of the instantiated gates.

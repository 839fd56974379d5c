Fixed tile: patch stage and sign-off record at 600 ps
=====================================================

The fixed tile is the speed grade's round 2 (run 25) with the reset-window fix, made as a functional
ECO by make LAYOUT=compact600_fix1 eco in a working copy of commit 08998d2, with the compact and the
speed grade already built. Synthesis of the patched RTL with the compact's settings gave 88,310 cells
(the compact's 87,676); the two netlists differ throughout in structure, so the stage compares their
function, not their cells.

Patch stage
-----------

scripts/eco_cones.py simulated both synthesized netlists on the same 512 random values of every
register output, macro output and input port, and compared every register and macro input and every
output port. Only the two stages of the core flag's synchronizer changed:

.. code-block:: text

   eco_cones: 34165 register and port inputs compared on 512 vectors, 2 changed, 2 cells to copy
   eco_cones: changed u_regs.u_flag_sync.first/D (DFFHQNx1_ASAP7_75t_L -> DFFHQNx1_ASAP7_75t_L), cone of 1: _13010_ (INVx1_ASAP7_75t_R)
   eco_cones: changed u_regs.u_flag_sync.second/D (DFFHQNx1_ASAP7_75t_L -> DFFHQNx1_ASAP7_75t_L), cone of 1: u_regs._1178_ (INVx1_ASAP7_75t_R)

Given the compact's netlist on both sides, the same script stops with "no register's next state
differs between the netlists" and exit 1. The stage (flow/scutum_spgemm_compact600_fix1/patch.tcl)
then made these changes, which are every cell added, removed or moved:

.. list-table::
   :header-rows: 1

   * - Change
     - Cell
     - Where
   * - input moved to the new cone
     - u_regs.u_flag_sync.first$_SDFF_PP0_/D (DFFHQNx1), from u_regs._0549_ to fix1_net0
     - register in place
   * - input moved to the new cone
     - u_regs.u_flag_sync.second$_SDFF_PP0_/D (SDFHx2), from u_regs._0541_ to fix1_net1
     - register in place
   * - added
     - fix1_0, INVx1_ASAP7_75t_R, core_flag's QN net to the first stage
     - by its load, 45.68, 42.80 um
   * - added
     - fix1_1, INVx1_ASAP7_75t_R, first stage's QN to the second
     - by its load, 44.77, 40.91 um
   * - removed
     - u_regs._1190_, AND2x2_ASAP7_75t_R, the reset gate of the first stage
     - drove nothing after the move
   * - removed
     - u_regs._1182_, NOR2x1_ASAP7_75t_R, the reset gate of the second stage
     - drove nothing after the move

No cell was moved or resized, seven nets were routed again, and the router left 0 violations and 0
antenna faults. The registers keep their names, with synthesis' old suffix. After the edits the new
paths had +450.1 ps (first stage, setup) and +21.6 ps (second stage, hold) in the flow's timer, and the
worst slacks of the layout were the speed grade's (+10.0 ps setup at SS, +7.5 ps hold at FF), so the
stage ran no timing repair. It took 38 s on 8 threads.

Sign-off
--------

signoff run signoff/scutum_spgemm_compact600_fix1.toml -j 8 --record, in the same working copy,
took 1 h 33 min:

.. code-block:: text

   SIGNOFF PASS scutum_spgemm_compact600_fix1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... eco_changed_cells=4 ... setup_slack_ns=0.007322 hold_slack_ns=0.007592 power_mw=196.5

The record went into runs/signoff.csv (commit 1da4b31).

.. list-table::
   :header-rows: 1

   * - Figure
     - Speed grade (run 26)
     - Fixed tile
   * - setup, func, SS / TT / FF
     - +7.3 / +89.4 / +133.0 ps
     - +7.3 / +89.4 / +133.0 ps
   * - hold, func, SS / TT / FF
     - +21.9 / +13.3 / +7.6 ps
     - +21.9 / +13.3 / +7.6 ps
   * - shift setup at SS, hold at FF
     - +2207.3, +7.6 ps
     - +2207.3, +7.6 ps
   * - res_tvalid from the core reset synchronizer, SS
     - +62.8 ps
     - +62.8 ps
   * - mean clock arrival, core_clk, SS / TT / FF
     - 332.6 / 249.8 / 204.2 ps
     - 332.6 / 249.8 / 204.2 ps
   * - mean clock arrival, fabric_clk, SS / TT / FF
     - 189.1 / 137.7 / 108.8 ps
     - 189.1 / 137.7 / 108.8 ps
   * - cells added, removed, moved (resized)
     - 416, 0, 11 (270) against the compact
     - 2, 2, 0 (0) against the speed grade
   * - static IR drop, worst rail
     - 1.23% (8.6 mV)
     - 1.23% (8.6 mV, VSS)
   * - power at TT, workload at 600 ps (estimate)
     - 196.7 mW
     - 196.5 mW (macros 120.6, clock 32.4, leakage 0.22)
   * - DRC (default draw), LVS, router
     - 0, pass, 0
     - 0 (167,045 stock markers), pass, 0
   * - SLVT share (make check-vt)
     - 13.2% of 101,066
     - 13.2% of 101,066
   * - coverage, lines and branches
     - 99.6%, 99.1%
     - 99.6%, 99.1% (patched RTL)
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20 (patched RTL, the same four survivors)

The frozen check found 0 changes against the speed grade's DEF in ports, clock tree, pins, pin order,
outline and the M8 and M9 layers, with cells_added 2, cells_removed 2, cells_moved 0 and nets_rerouted
9. The goals hold: period 0.600 ns, 4 changed cells against at most 1,010, and each mean clock arrival
within 0.1 ps of the compact's (run 21). Sign-off's bench and gatesim ran the patched testbench on the
patched RTL, the patched synthesis and the routed netlist (24 of 24 gate runs). Its equiv proved the
routed netlist against the patched synthesis and its rtl check against the patched RTL, every one of
27,561 registers. Its crossing check passed with the reset-less stages.

Our own checks
--------------

On the same build, each of make LAYOUT=compact600_fix1 eco-eq, check-frozen, check-frozen-fails,
eco-check-route, eco-check-vt, eco-check-scan (16 of 16 chains), fix1-xprop, eco-timing-625 and -652
(no failing endpoint, setup +22.6 and +36.1 ps at SS), check-abstract (0 differences against the speed
grade's LEF) and check-abstract-fails passed, and make check-window-fails failed the frozen RTL as run
28 shows. The first eco-eq, guided by the stages of the patched synthesis, ended after its hour as
INCONCLUSIVE with 20,184 registers unpaired. Guided by the compact's stages (commit 64718f7), since the
routed netlist keeps the compact's cells, it gave EQUIVALENT in 1 min 36 s.

Not run here: a DRC draw beyond sign-off's default windows.

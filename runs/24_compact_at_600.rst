The routed compact at 600 ps: the speed grade's starting point
==============================================================

Before the first round of the speed grade, the compact's routed database (run 21, routed DEF sha256
35039019f5b6842f..., rebuilt unchanged by this run's build) was timed with the core clock at 600 ps
on its extracted parasitics, at SS and FF, in both modes (make compact600-eco-timing, into
build/compact600/eco0/timing). The port budgets scale with the period, so the operand stream has
300 ps inside the block and the result stream 360 ps. The worst path of each cause was then read in a
session of its own on the same database.

.. code-block:: text

   ECO timing: func_slow setup failing endpoints 28, WNS -10.7 ps, TNS -124.7 ps
   ECO timing: func_slow hold failing endpoints 0, WNS none ps, TNS 0.0 ps
   ECO timing: func_fast setup failing endpoints 0, WNS none ps, TNS 0.0 ps
   ECO timing: func_fast hold failing endpoints 0, WNS none ps, TNS 0.0 ps
   ECO timing: func_slow setup worst from inputs 1076.5 ps, to outputs 106.0 ps, 97 endpoints under 10 ps
   ECO timing: func_fast hold worst from inputs 10.9 ps, to outputs 27.6 ps, 11 endpoints under 10 ps
   ECO timing: worst hold slack func_fast core_clk 7.5 ps

Shift mode meets at both corners (setup +2204.6 ps, hold +7.5 ps at FF). Every failing endpoint is in
the core_clk group at SS in functional mode.

.. list-table::
   :header-rows: 1

   * - Cause
     - Unit
     - Endpoints
     - WNS (ps)
     - TNS (ps)
   * - reset gate to op_tready
     - port
     - 1
     - -10.5
     - -10.5
   * - FP32 adder, first to second stage (s1_a_first into s2_big)
     - merge engines 0, 4 and 5
     - 12
     - -10.7
     - -65.1
   * - band limits into the pair walk (u_sequencer.band_limit[53] into head_band and a_queue_band)
     - pair generator
     - 11
     - -6.4
     - -32.0
   * - leaf prefetch pointer update
     - merge engine 4
     - 2
     - -7.1
     - -11.6
   * - multiplier partial-product sum
     - lane 3
     - 1
     - -5.1
     - -5.1
   * - chunk check digit count
     - pair generator
     - 1
     - -0.5
     - -0.5
   * - run-bank reads into the merge heads, res_tvalid, operand inputs
     -
     - 0
     -
     -

The worst paths
---------------

Reset gate. The second stage of the core reset synchronizer (u_core_reset_sync.second, the only size
of DFFASRHQN, already SLVT) is clocked at 353.6 ps, 51 ps after the mean arrival of 302.4 ps that the
output budget counts from. The path then runs through the kept test bypass (AO22x1 in RVT, 46.8 ps)
and seven cells to the pin, arriving at 606.7 ps against 596.2 ps required. The cells' places show
why: the synchronizer and bypass sit at x = 43 to 52 um by the west edge, the gate that masks op_tready
(remap12031, AND3x4) was placed at x = 127 um beside the branch that goes east to res_tvalid, and two
inverters carry its output back to the output buffer at x = 11 um and the pin at x = 0. About 150 um of
the path's wire runs away from the pin and back.

.. code-block:: text

   353.6 ^ u_core_reset_sync.second$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_SL)     x  43.1 um
   408.1 ^ u_core_reset_sync.second$_DFF_PN0_/QN
   462.1 v u_core_reset_sync.u_bypass/Y (AO22x1_ASAP7_75t_R)                        x  49.2 um
   487.2 v rebuffer5415/Y (BUFx6f_ASAP7_75t_SL)                                     x  52.3 um
   503.6 ^ rebuffer8267/Y (INVx8_ASAP7_75t_SL)                                      x  88.3 um
   517.4 v remap12101/Y (INVx8_ASAP7_75t_SL)                                        x 127.6 um
   548.1 v remap12031/Y (AND3x4_ASAP7_75t_SL)                                       x 127.4 um
   563.7 ^ rebuffer13228/Y (INVx8_ASAP7_75t_SL)                                     x 108.0 um
   579.4 v rebuffer13227/Y (INVx8_ASAP7_75t_SL)                                     x  60.5 um
   604.4 v output8653/Y (BUFx12f_ASAP7_75t_SL)                                      x  10.6 um
   606.7 v op_tready (out)                                                 slack -10.5 ps

The gate's other two inputs have room: the loader's ready (through B) meets with +82.0 ps and the
port-to-port reset path (through C) with +132 ps of its 326 ps bound, both timed at 652 ps. res_tvalid
shares the branch to x = 127 um and goes on east to its pin at x = 283 um, so it has no detour; it
meets with +6.0 ps at 600 ps.

FP32 adder. The worst is engine 0's s1_a_first[0] through an inverter pair that drives 26 loads
(27.7 fF), then an alignment compare and the mantissa add of the second stage: seven full adders and
majority cells, several of them LVT FAx1, to s2_big[22], arriving at 901.9 ps against 891.2 ps. Each
stage is 20 to 44 ps, so the path is a long chain of small cells, not one slow wire.

Band limits. u_sequencer.band_limit[53] (SDFHx1 in LVT, 67.9 ps clock to output) drives ten loads
through one INVx2 and a chain of five OA332 compare cells, mostly LVT and RVT, and a full adder into
the pair walk's band registers (-6.4 ps). The prefetch pointer (-7.1 ps) starts at an RVT SDFHx2 with
eight loads at 85.7 ps slew (136.4 ps clock to output), and the lane's partial-product sum (-5.1 ps)
is four RVT and LVT full adders behind an RVT SDFHx1 with six loads.

Run-bank reads keep +32.4 ps (fakeram_256x64 read of 239.8 ps, then an AO32 with four loads at 134 ps
slew), and the operand banks +134.5 ps. The closest input path is the loader's beat_present at
+4.6 ps. None fails.

Plan of round 1
---------------

Every register-to-register miss is a chain of small LVT and RVT cells or a weak driver with many
loads, within 11 ps, which sizing and threshold-voltage swaps close. Round 1 therefore uses the ECO
stage of the 625 ps revision unchanged: setup repair to a margin of 10 ps at SS with sizes, swaps,
buffers, pin swaps and clones, no buffer removal and none of the repair's last steps, then hold to
5 ps at both corners, with the clock tree's cells and nets and every register and memory on them
kept as they are.

The reset gate cannot be closed by that repair, since its synchronizer flop is on the tree and the
bypass is kept, and the detour is a matter of place, not size. Its own fixes
(flow/scutum_spgemm_compact600/round1.tcl) run ahead of the repair:

- the gate's reset input is taken from the buffer by the synchronizer (net5415), which carries the
  same polarity as the net it had, so its logic is unchanged;
- the gate and its two inverters move onto the line from that buffer to the output buffer, the
  gate by the buffer and the inverters evenly spread, so the detour goes (three moved cells);
- the bypass goes from AO22x1 RVT to AO22x1 SLVT in the same footprint, so its kept cells stay.

The scripts find these cells by tracing back from the op_tready port, not by their names.

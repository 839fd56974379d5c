Speed grade rounds 1 and 2 at 600 ps
====================================

The rounds ran the ECO stage of the 625 ps revision (flow/scutum_spgemm/eco.tcl) on the compact's
routed database, with the settings and round 1's own fixes in flow/scutum_spgemm_compact600/ (make
compact600-eco, into build/compact600/eco1 and eco2). Run 24 gives the starting point and the plan.
The clock tree's cells and nets, and every register and memory on them, were kept as they were in
both rounds, and the macros, pins, grid and outline are not touched by the stage.

Round 1
-------

The reset-gate fixes ran first, and the cells ended where the plan put them: the gate (remap12031)
next to the buffer by the synchronizer at x = 52.3 um, its two inverters at x = 38.4 and 24.9 um, on
the way to the output buffer at x = 10.6 um.

.. code-block:: text

   ECO: fix remap12031/A from net11361 to net5415
   ECO: fix move remap12031 to 52.272 88.560 um
   ECO: fix move rebuffer13228 to 38.394 91.620 um
   ECO: fix move rebuffer13227 to 24.516 94.680 um
   ECO: fix u_core_reset_sync.u_bypass now AO22x1_ASAP7_75t_SL
   ECO: 416 cells added, 21 moved, 151 resized, 0 removed, of 110311
   ECO: 1025 nets to route again
   ECO: 0 violations of the router's rules

op_tready went from -10.5 to +51.0 ps in the flow's timer. The bypass in SLVT is 17.8 ps faster
(29.0 ps against 46.8 ps), and the path now runs straight from the synchronizer to the pin, arriving
at 545.2 ps against 596.3 ps required. res_tvalid went from +6.0 to +21.8 ps, and the repair closed
every register path of run 24 by sizes and threshold-voltage swaps (100 cells). The hold repair then
added 416 buffers. Its aim was 5 ps, and no end missed it, but the repair also pads ends that meet
hold narrowly, and it took the setup slack of two operand inputs from +30.3 ps to -0.2 ps with a
third buffer behind their AO332 cell:

.. code-block:: text

   ECO timing: func_slow setup failing endpoints 2, WNS -0.2 ps, TNS -0.2 ps
     func_slow max -0.2 ps op_tdata[21] -> u_loader.beat_data[21]$_DFFE_PP_/D
     func_slow max -0.1 ps op_tdata[139] -> u_loader.beat_data[131]$_DFFE_PP_/D
   ECO timing: func_slow setup worst from inputs 1076.2 ps, to outputs 87.7 ps, 84 endpoints under 10 ps
   ECO timing: worst hold slack func_fast core_clk 7.5 ps

Sign-off's timing, frozen and goal checks on round 1 (a run of its own, --only timing,frozen,goals)
found the frozen items unchanged (8 of 8) and the same kind of miss, 22 endpoints at SS in functional
mode, all of them from inputs: scan_in[3] into the first register of its chain at -3.3 ps and the two
operand inputs at -1.4 ps. Sign-off counts the input budget from a register that the tree clocks
about 5 ps later than the one the flow's timer takes (359.5 against 354.6 ps), so inputs read about
5 ps worse there. The scan inputs' paths in functional mode are a port buffer and six hold buffers
(213 ps), which the flow's timer passed with a few ps.

Round 2
-------

Round 2 repaired setup to the same 10 ps margin, and hold only where an end misses its 5 ps margin,
so that the repair pads no end that meets hold. It resized 126 cells (10 up, 7 down, 109 to another
threshold voltage), added nothing, and routed 45 nets again.

A first attempt of round 2 stopped in legalization: the hold repair had shifted three cells one site
to make room, and the stage put them back at their origin read as the lower left corner, which for a
cell flipped about the x axis is one row too high. The stage now sets the origin itself. The base's
round 1 was rebuilt with the corrected stage and gives release 1.1's DEF byte for byte (c47266c5...).

.. code-block:: text

   ECO: 0 cells added, 11 moved, 126 resized, 0 removed, of 110727
   ECO: 45 nets to route again
   ECO: 0 violations of the router's rules
   ECO timing: func_slow setup failing endpoints 0, WNS none ps, TNS 0.0 ps
   ECO timing: func_fast hold failing endpoints 0, WNS none ps, TNS 0.0 ps
   ECO timing: func_slow setup worst from inputs 1076.2 ps, to outputs 87.7 ps, 1 endpoints under 10 ps
   ECO timing: worst setup slack func_slow core_clk 10.0 ps
   ECO timing: worst hold slack func_fast core_clk 7.5 ps

The reset gate after round 2, flow's timer, SS, functional mode:

.. code-block:: text

   353.6 ^ u_core_reset_sync.second$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_SL)
   408.0 ^ u_core_reset_sync.second$_DFF_PN0_/QN
   444.4 v u_core_reset_sync.u_bypass/Y (AO22x1_ASAP7_75t_SL)
   469.1 v rebuffer5415/Y (BUFx6f_ASAP7_75t_SL)
   501.3 v remap12031/Y (AND3x4_ASAP7_75t_SL)
   514.5 ^ rebuffer13228/Y (INVx8_ASAP7_75t_SL)
   523.8 v rebuffer13227/Y (INVx8_ASAP7_75t_SL)
   543.0 v output8653/Y (BUFx12f_ASAP7_75t_SL)
   545.3 v op_tready (out)              required 596.3            slack +51.0 ps
   res_tvalid                           required 656.3            slack +21.8 ps
   core_rst_n to op_tready, bound 300 ps: 201.9 ps               slack +98.1 ps

Before and after
----------------

Flow's timer on extracted parasitics at 600 ps (make compact600-eco-timing), and our own checks on
round 2 (run 26):

.. list-table::
   :header-rows: 1

   * - Figure
     - compact at 600 ps
     - round 1
     - round 2
   * - setup WNS, TNS, failing endpoints (func, SS)
     - -10.7 ps, -124.7 ps, 28
     - -0.2 ps, -0.2 ps, 2
     - +10.0 ps, 0, 0
   * - endpoints within 10 ps of setup (func, SS)
     - 97
     - 84
     - 1
   * - hold, func and shift, SS / FF
     - +21.9 / +7.5 ps
     - +21.9 / +7.5 ps
     - +21.9 / +7.5 ps
   * - op_tready and res_tvalid from the reset synchronizer (SS)
     - -10.5 and +6.0 ps
     - +51.0 and +21.8 ps
     - +51.0 and +21.8 ps
   * - cells added, moved, resized in the round (the stage's count)
     -
     - 416, 21, 151
     - 0, 11, 126
   * - against the compact's DEF (sign-off's frozen count)
     -
     -
     - 416 added, 11 moved, 270 resized: 427 of fewer than 4,026
   * - SLVT share
     - 13.2% of 100,650
     -
     - 13.2% of 101,066
   * - router violations
     - 0
     - 0
     - 0

The stage counts a cell as moved when its origin changes, and a flipped cell resized to another
width changes its origin without moving, so its counts (21 and 11) run high. By the DEF's positions,
round 1 moved 6 cells (the three of the reset gate and three resized cells that legalization shifted)
and round 2 moved 5 (three input buffers and two resized cells), 11 in all, which is sign-off's count
against the compact. A third round was not needed.

First whole sign-off run
========================

We ran the whole sign-off command on the routed layout of commit 4b6c224 (a clean checkout, the layout
of run 07), with the bumps entered as feed points and no pending list, to see every check once. We
stopped it after 42 minutes, once it had shown two faults that called for a new netlist: the rest of
the run would have judged a layout that was about to change. Timing, power, IR drop, DRC, gate-level
simulation and the mutants had not finished, so they are not recorded here.

.. code-block:: text

   PASS  size         2 of 2 items passed, 80 s
   PASS  design       14 of 14 items passed, 94 s
   FAIL  structure    4 of 6 items passed, 119 s
   PASS  bench        15 of 15 items passed, 168 s
   PASS  coverage     3 of 3 items passed, 320 s
   FAIL  crossings    1 of 2 items passed, 446 s
           fail unlisted/func: 3091 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
           u_sorter.g_level[5].g_pair[3].u_exchange.out_valid[1] (core_clk), ...
   PASS  equiv        6 of 6 items passed, 522 s
   PASS  rtl          6 of 6 items passed, 863 s
   PASS  lvs          7 of 7 items passed, 1176 s
   PASS  grid         7 of 7 items passed, 1756 s
   PASS  placement    4 of 4 items passed, 2155 s
   PASS  macros       11 of 11 items passed, 2525 s

Crossings
---------

Of the 3,091 crossings without an entry, 2,880 ran from a reset port straight to data pins of
registers in its own domain (1,962 of them into the engines). The handshakes and holding registers
were expected and only lacked entries. The reset paths were not: the registers take the synchronized
reset, and test_mode = 0 should cut the port off at the bypass multiplexer. The timer showed the path
with the functional case analysis set:

.. code-block:: text

   core_rst_n (in)                                     2.59
   load_slew8788/Y (BUFx6f_ASAP7_75t_SL)              19.66
   rebuffer4/Y (INVx2_ASAP7_75t_SL)                   24.48
   _11757_/Y (OA222x2_ASAP7_75t_SL)                   61.77
   ...
   g_engine[0].u_engine.bank_enable[0]$_SDFF_PP0_/D  237.14

Synthesis had folded the multiplexer into the reset terms of the units, so that no single gate held
test_mode against the port any more. Commit 8f5dc5c builds the bypass from two kit cells (INVx1 and
AO22x1) in the synchronizer's wrapper, which synthesis keeps and the layout marks dont_touch. The
port then reaches only the synchronizer flops, the bypass gate and the AHB-Lite transfer flag, which
fabric_rst_n clears directly so that a transfer in the first cycle after the reset is captured. The
configuration now names the handshakes, the holding registers, both resets and that flag.

Structure
---------

58 constant outputs (the reserved bytes of the result slots, less the two bits that the error beat's
8'hEE sets in slot 0) and 49 unread inputs (the reserved operand bits, the AHB-Lite byte address,
size, burst, protection, lock and HTRANS[0], and write data above bit 12) are what the interface
specification states. They are listed under [[allow]] with those reasons.

Fast-corner hold
----------------

The one finished timing report, func at FF, gave its worst hold as 1.0 ps on an operand bank's data
input (u_loader.a_wr_data[5] to g_set[0].g_a_bank[0].u_bank.u_ram/wd_in[5]), against the flow's
+2.2 ps. The macros' 50 ps hold requirement sets that path, so the next layout was judged against the
same margin.

START after a fabric reset alone
================================

The interface document requires that a START written in the first fabric cycle after a fabric reset
alone, with the core running, is accepted (Requests that meet, and the section on resets). The
released test of that reset writes its START later, and the patched power-on sequence only reads
STATUS in that cycle, so no run of the bench made that START. A wrong fix that kept the copy's reset
with a reset value of 1 would refuse it.

We added a short directed testbench of our own, eco/fix1/fabric_start_tb.sv, which the four-state
simulator runs on the RTL. It powers up with the core released first, waits until CORE_IN_RESET reads
0, then resets the fabric alone twice. In the first cycle after the first release STATUS must read 0,
and in the first cycle after the second a START must get OKAY, STATUS must show BUSY without
ABANDONED, IRQ_STATUS.ABANDONED must stay clear and op_tready must rise. An empty job then ends with
DONE. The sequence runs in functional mode and again with test_mode = 1, where ahb_hreadyout must also
be high at the release and the transfer must end within two fabric periods.

make check-fix1-start runs it on the patched RTL and make check-fix1-start-fails on a copy whose flag
synchronizer keeps its reset with a reset value of 1. Both are in make check, and took 1.4 s together:

.. code-block:: text

   functional mode: START taken in the first cycle after a fabric reset alone, op_tready high 6 core cycles later
   test mode: START taken in the first cycle after a fabric reset alone, op_tready high 6 core cycles later
   BENCH PASS
   check-fix1-start: the START in the first cycle after a fabric reset alone was accepted in both modes
   BENCH FAIL: functional mode: STATUS in the first cycle after a fabric reset alone reads 00000010, CORE_IN_RESET set
   BENCH FAIL: functional mode: START in the first cycle after a fabric reset alone got an ERROR response
   BENCH FAIL: functional mode: STATUS 00000000 after the START, expected BUSY without ABANDONED
   BENCH FAIL: functional mode: op_tready still low 500 core cycles after the START
   (the same four lines in test mode)
   check-fix1-start-fails: the copy with a reset value of 1 refused the START in both modes, as it must

Run by hand on the frozen RTL, the testbench passes, as the released tiles accept that START too.
The bad copy also fails the patched bench's first-cycle STATUS read, so that read alone would have
caught this wrong fix, but only the new test shows the START itself accepted.

make check-fix1-start-netlist runs the same testbench on the fixed tile's routed netlist, with the
cell models of the scan shift run. On the netlist of the release run (run 30) it passed in 1 s, with
the same lines as on the RTL. As a probe of our own, done once by hand, a copy of that netlist with the
patch's inverter fix1_0 changed to a buffer failed in both modes (STATUS 00000010 after power-on and
in the first cycle, the START refused), so the netlist run sees the patched cells.

Not run: the directed test is not part of sign-off's bench, whose twelve runs and release record were
left as signed off in release 1.3 (run 30), and the netlist run is not in make release or CI, which
has no fixed tile's netlist.

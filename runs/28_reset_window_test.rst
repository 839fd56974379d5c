Reset-window test on the frozen RTL
===================================

The reset-window test is a patch of the testbench's copy (eco/fix1/tb.patch, commit eba9707) that
adds to the power-on sequence, so every run takes it. Its diff against the released testbench only
adds lines (70 added, none removed):

- both resets held, core_rst_n released, fabric_rst_n half a fabric period later, and a START in the
  first cycle after the fabric release, which must get the ERROR response and leave STATUS and
  IRQ_STATUS clear
- a fabric reset alone while the core runs, after which STATUS must read 0 in the first cycle
- a fabric reset with core_rst_n held, after which STATUS must read CORE_IN_RESET = 1 in the first
  cycle, and a second one after which a START must get the ERROR response and leave BUSY, ABANDONED
  and IRQ_STATUS clear
- a last fabric reset, after which the sequence ends as the released one does

We ran it with make check-window-fails, which runs the twelve runs of the patched testbench in
Verilator on rtl/ as frozen, before any RTL change was in the repository's history. Every run failed,
each with the same seven lines and nothing else:

.. code-block:: text

   BENCH FAIL: core released first: START in the first cycle after the fabric reset was not refused
   BENCH FAIL: core released first: STATUS 00000008 after the START
   BENCH FAIL: core released first: IRQ_STATUS after the START (0x00c) reads 00000004, expected 00000000
   BENCH FAIL: STATUS in the first cycle with the core held in reset reads 00000000, expected 00000010
   BENCH FAIL: fabric released first: START in the first cycle after the fabric reset was not refused
   BENCH FAIL: fabric released first: STATUS 00000018 after the START
   BENCH FAIL: fabric released first: IRQ_STATUS after the START (0x00c) reads 00000004, expected 00000000
   12 of 12 runs failed
   check-window-fails: the patched testbench failed every run on the frozen RTL, as it must

STATUS 00000008 and 00000018 are ABANDONED, with CORE_IN_RESET in the second case, and IRQ_STATUS
00000004 is IRQ_STATUS.ABANDONED, so the frozen RTL shows the defect in both orders of release. The
test_mode run fails the same way, so the defect is there in test mode too. The four-state run of the
patched testbench on the frozen RTL also fails after reset, with the same lines. The released
testbench passes all twelve runs on the frozen RTL.

On the patched RTL (eco/fix1/rtl.patch) all twelve runs pass at core periods of 0.652 and 0.600 ns,
and the four-state run passes. The sequence adds about 100 core cycles to each run, and the workload
figures are unchanged (merge rate 5.54, 32,246 cycles).

The check that a START is refused after the core is released first rests on the core's in-reset flag
staying set for about ten core cycles after core_rst_n rises (two for its reset synchronizer and
eight more). A sweep of the gap between the two releases on the patched RTL, with a scratch copy of
the bench, refused the START up to a gap of 4.6 ns in functional mode and 5.9 ns in test mode, against
the 0.625 ns that the test uses. The released test of a fabric reset alone writes BAND_LIMIT and reads
ID in the first cycle, not a START, so the acceptance of a START right after a fabric reset alone is
covered only through the STATUS read of the new sequence, which shows CORE_IN_RESET = 0 there.

make check, and so CI, runs make check-window-fails, which also requires that each run fails on one
of these lines. It took 4 min 29 s, most of it the Verilator build.

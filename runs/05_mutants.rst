Mutants
=======

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic. On the RTL of
commit 3956eb9 with the first testbench it caught 25 of 30 and failed the bar of 26: the engine trim
had moved the draw and brought in a new survivor. The testbench of commit 812ba51 then caught 26 of
30 (one of them by a hang) and 19 of 20 in control, with one more mutant proved equivalent.

.. list-table:: Survivors and what was done
   :header-rows: 1
   :widths: 30 15 55

   * - Mutant
     - Outcome
     - Reason or test
   * - loader want_header0 stuck at 1
     - caught
     - jobs with a header where an entry is due, followed by a k-step that matches it: error 1 is
       due, and the mutant returns a tile
   * - sequencer running, 'state == DRAIN' inverted
     - caught
     - op_tlast of set 1 is held back 0 to 120 cycles so that the loader's error lands while the
       sequencer waits for products to drain; the mutant misses it and the job hangs
   * - chunk check band_double inverted
     - caught
     - the pair generator issues short columns at half rate; the issue-rate check of the limits run
       sees 2,897 cycles outside passes against 2,312 allowed (the design takes about 1,887)
   * - pair walk b_credit reset value
     - caught (commit 8e4d9c4)
     - pair mode issues six products a cycle instead of eight. The issue_rate case missed it (2,221
       cycles against 2,286 allowed). The case pair_rate has columns of one A entry and 512 B entries,
       where the issue rule gives two B entries a cycle: the mutant takes 4,119 cycles against 3,669
       allowed, the design 3,609
   * - sorter key bit 26 at level 5
     - cannot show
     - the bit matters only when lanes 6 and 7 hold one band's products, which happens only in full
       blocks, and there the earlier levels hand the two to the last comparator reversed, so the
       forced swap is the right one (checked by simulating the network)
   * - engine 1 clock gate always enabled
     - cannot show
     - power only: between jobs the engine's inputs are idle
   * - run bank write enable stuck at 1
     - cannot show
     - each read also writes into the word it reads, but the read returns the old word and no word
       is read twice before it is written again
   * - sequencer abort wait shortened
     - cannot show
     - the stuck bit cuts the abort wait from 16 cycles to 8. With the wait set by hand, any wait of 5
       or more looked the same at the ports: the last products land in the banks 11 cycles after the
       abort, and what is still in flight is cleared by the next job's start. Waits of 4 or less let
       sorter products into the next job's runs, and the malformed run's stream_errors sweep fails
       them. The mutant only brings the error beat, DONE and the interrupt 8 cycles earlier, which the
       specification does not bound

With the pair_rate case the check catches 27 of 30 over all modules and 19 of 20 in control (commit
8e4d9c4, one above the bar). The design passes pair_rate with only 60 cycles to spare, since each of
its k-steps is a chunk of its own and pays nearly the whole allowance of 40 cycles.
The issue-rate check rests on rates the specification states but does not hold as targets.

A second draw
-------------

``signoff run --only mutants --seed 7`` on commit 6f53dbf drew other mutants. It caught 26 of 30 and 18
of 20 in control, both over the bar, and left six survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
     - Why
   * - chunk check, record 3's band count stuck into every k-step's count (spg_chunk_check.sv:85)
     - caught (commit 33bac0b)
     - a k-step's count of a band gains bit 4 of another record's, so the chunk rule counts too many
       products and a legal job ends with error 4. The new band_counts case, in the limits run, fills
       two bands of one k-step to exactly 512 products, so adding any low bit of another record's count
       breaks the limit
   * - fabric reset bypass stuck at the functional path in test mode (spg_reset_sync.sv:32)
     - caught (commit 33bac0b)
     - the fabric side stays in reset while test_mode is 1, so ahb_hreadyout never rises. The new
       test_mode run checks that the fabric side leaves reset as its port is released, as the
       interface document now states
   * - directory entry 14 of engine 1, append_valid[1] stuck at 1 (spg_run_directory.sv:52)
     - cannot show
     - the distributor builds slot 1's k-step number and valid bit in the same register, so the number
       is nonzero only while valid is high, and the stuck bit fires only in reset, which clears the flag
   * - an extra pop in engine 5's drain (spg_merge_engine.sv:345)
     - cannot show
     - it needs an empty or single-triple word, which only the last drain word can be, and that cycle
       raises drain_done, which clears the prefetch queues and their credits
   * - last_group of engine 3's writer on the inverted pass_begin (spg_run_writer.sv:47)
     - cannot show
     - the value is wrong only in the second cycle after the sequencer's pass_start, and the first
       group-end mark of a pass reaches the fold unit several cycles later
   * - the sequencer's running flag stuck at 1 (spg_sequencer.sv:138)
     - cannot show
     - it matters only for an error outside the running states, which happens only when a loader error
       and a capacity error come in consecutive cycles; the second code is then reported in place of the
       first, and the interface document leaves that choice free

For the four that cannot show, every output port was folded into one digest per clock, every cycle,
over all twelve bench runs: the digests of each mutant equal the design's. That wrapper was a one-off
and is not kept. With the two new tests the seed 7 draw catches 28 of 30 and 18 of 20; the default draw
still catches 27 of 30 and 19 of 20.

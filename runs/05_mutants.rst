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

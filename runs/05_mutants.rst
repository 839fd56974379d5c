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
     - survives
     - pair mode issues six products a cycle instead of eight; 2,225 cycles against 2,286 allowed. A
       bound tight enough to catch it would sit within 8% of today's timing, so we left it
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
     - the last products reach the banks 12 cycles after the abort, and the error beat's handshake
       ends the job about two cycles after that; a test of an error during issue in every band,
       followed by a good job, would catch a wait shorter than the pipeline

The check passes exactly at its bar, so a change of RTL that moves the draw can make it fail again.
The issue-rate check rests on rates the specification states but does not hold as targets.

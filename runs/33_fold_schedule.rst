Fold unit schedule: the merge rate with keys of three and four terms
====================================================================

The fold unit of every released tile gives each record fixed adder slots after its close c (two terms:
c; three: c and c + 4; four: c, c + 1 and c + 5) and holds the merge tree when a closing record's
slots are taken. A four-term key that closes four cycles after another needs c + 4 and c + 5, and the
earlier one's final add holds c + 5, so the tree waits two cycles on every such key. The testbench's
jobs have few keys of three or four terms in one group, so no run showed it.

Test first
----------

The patched testbench (eco/fix1/tb_fold.patch, after tb.patch) adds ten jobs to the limits run, since
the bench already has the twelve runs that sign-off takes. Each is checked against the reference
results as every job is, and its PASS_CYCLES is held to R + 25 P, where R is the number of triples that
each pass's busiest engine reads, summed over the job's P passes, both worked out by the bench from the
job's structure. The fill of 25 cycles a pass is the largest measured on jobs whose keys have at most
two terms in a group (23.2 cycles, which the released unit takes without a stall), plus one for the
tenth line stage, rounded up. The sustained job has one row in the middle of each band against the
same 32 columns in every k-step, 90 k-steps and six sets of one 15-k-step chunk.

.. list-table::
   :header-rows: 1

   * - Job
     - R, P
     - Bound
     - PASS_CYCLES, released RTL
     - PASS_CYCLES, fixed tile's RTL
   * - four terms in every key
     - 768, 3
     - 843
     - 1,085 (fails)
     - 834
   * - three and four terms alternating
     - 660, 3
     - 735
     - 841 (fails)
     - 726
   * - two and four terms alternating
     - 600, 3
     - 675
     - 722 (fails)
     - 666
   * - three terms, each followed by one
     - 480, 3
     - 555
     - 602 (fails)
     - 546
   * - the same four shapes with at most two terms a key
     - as above
     - as above
     - 831, 723, 663, 543
     - 834, 726, 666, 546
   * - workload shape with at most two terms a key
     - 5,040, 12
     - 5,340
     - 5,318
     - 5,330
   * - sustained, keys recurring in every k-step (22,848 triples)
     - 3,808, 12
     - 4,108
     - 5,894, 3.88 triples a pass cycle (fails)
     - 4,090, 5.59 triples a pass cycle

On the released RTL (frozen rtl/ with the reset-window patch, run in a private build) the limits run
fails on exactly the six checks that the table marks, and the other eleven runs pass. With the fold
patch (make check-fix1-function) all twelve runs pass, bench 16 of 16, and the bench's merge-rate
figure is 5.53 (5.54 with the released unit, whose workload run has few such keys, and one cycle
less of line per pass). The expected tiles of the ten jobs were also checked against the reference
model, 3,314 triples bit for bit. MERGE_ENGINES = 3 was not run: the bench fixes E = 6 and must not
override parameters.

The schedule
------------

Fixed slots cannot work at any latency (design review R37), so each addition gets a window: the first
pair in the close cycle or the next one, the second pair of four terms one or two cycles after the
close, the final add as its pair sum leaves the adder or a cycle later and by the sixth cycle after the
close. The adder takes the addition with the least slack, a final add before a first pair before a
second pair at equal slack, and the line grows to ten stages. model/fold_schedule.py searches every
input sequence of the abstract unit (bubbles, further terms, new keys and ends of group, one a cycle):

.. code-block:: text

   fold_schedule: 147 states, no add misses its window
   fold_schedule: first pair of 2 terms missed its window after: new same same new bubble bubble same new   (--released)

Each window a cycle shorter, or a line of nine stages, also misses (tests/model/test_fold_schedule.py,
in make check). The RTL asserts that at most one addition is at its last cycle.

The first form held a waiting first pair's operands in two 32-bit registers. Its synthesis at 625 ps
gave 93,483 cells and 28,629 registers, and the compact's floorplan script stopped at 66.0%. The second
form reads the collector a cycle late and keeps only the term that the next key's first token
replaced (overwritten): 93,086 cells, 28,437 registers, 65.9%.

The fold unit's own test
------------------------

eco/fix1/fold_unit_tb.sv, written from the specification by an engineer who did not write the unit,
drives random keys of one to four terms with bubbles, ends of group, empty groups, clears, resets and
special values (zeros, infinities, NaNs, values near overflow and the flush threshold), and compares
every record bit for bit with sums from model/fp.py.

.. code-block:: text

   fold unit: 312393 cycles, 240272 tokens, 87445 records checked, 0 failed, 23 dropped by a clear or reset
   fold unit: in_ready low in 0 cycles, latency 10 to 10 cycles
   BENCH PASS

On the released unit (make check-fold-unit-fails) every record matches and in_ready is low in 42,609
cycles, and the test fails as it must. A hand-made copy of the fixed unit whose waiting final add never
started passed all twelve runs of sign-off's bench and failed this test at record 227.

Release 1.0 repeated on a replaced machine
==========================================

The machine that built run 17 was replaced. On the new one, with the same tool versions as
tools/README.rst lists, commit 13d0f71 (the code of 1f1673b; later commits change only documents
and run records) was cloned into an empty folder, with an empty build/ and an empty HOME, and the
release command of run 17 was run again:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10

It took 3 hours 51 minutes of wall time on 15 cores, with a CI trial beside it for the first 27
minutes, and ended as follows:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS scutum_spgemm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff-base: every check passed
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS scutum_spgemm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff-eco: every check passed
   make signoff: both revisions passed

The record check of each revision found every recorded figure equal to runs/signoff.csv, so the
figures of run 17 hold on this machine too. The DRC notes name the same stock markers as run 17
(169,516 on the base, 169,529 on the ECO revision), on the default draw of 138 of 690 windows.
Every check of our own passed in the same command, on both revisions, their failing cases included.

What was not checked: the routed DEFs of the old machine were not kept, so this run's layouts were
compared with run 17's through the recorded figures only, not byte for byte.

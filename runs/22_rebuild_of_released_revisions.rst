Released revisions rebuilt beside the compact
=============================================

The compact derivative added a second layout to the Makefile and flow.mk, and its scripts source some
of the base's. To show that make still builds the released base and ECO round 1 exactly, commit
ef9169d (the first commit with the compact's flow) was cloned into an empty folder beside the project,
with an empty build/ and an empty HOME, and both released revisions were built and signed off with
the release bars:

.. code-block:: text

   make signoff-revisions SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7

It ran beside the compact's sign-off of run 21 and a CI trial.

Layouts
-------

Commit 1f1673b (release 1.0) was built in another empty folder with make eco, and the routed DEFs of
the two builds were compared byte for byte. Both are equal:

.. list-table::
   :header-rows: 1

   * - DEF
     - release 1.0 build (1f1673b)
     - build of ef9169d
   * - base, build/pnr/5_route.def
     - sha256 d4680d654436fd67...
     - equal (cmp)
   * - ECO round 1, build/eco1/5_route.def
     - sha256 c47266c5028213b8...
     - equal (cmp)

The flow's figures of the rebuilt base are those of run 12 (setup +17.1 ps at SS, hold +3.2 ps at FF,
router 0), and ECO round 1 again added 483 cells, moved 1 and resized 101.

Base revision, release run
--------------------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  gatesim      24 of 24 items passed, 2619 s
   PASS  slack        42 of 42 items passed, 2688 s
   PASS  ir           2 of 2 items passed, 3689 s
   PASS  drc          3 of 3 items passed, 4281 s
           note: 169516 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 7057 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS scutum_spgemm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff-base: every check passed

The record check found every recorded figure of the base within its bar of runs/signoff.csv, and every
check of our own passed in the same command, check-model among them.

ECO revision
------------

The ECO revision's sign-off with the release bars started in the same command once the base's
checks had ended. It had passed lock, bench, coverage, crossings, equiv, frozen and rtl when this
record was written, and its slower checks (routing takes about 90 minutes) had not ended, so its
verdict and record check are not part of this run. Its routed DEF is the released one byte for byte,
so its layout figures are those of run 17, but its record check has not been seen to pass here.

Whole make signoff of five configurations
=========================================

We ran make signoff, with the release bars, in a clean clone of b287aa2 beside /work's other
checkouts, with an empty build folder and an empty HOME:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7

At that commit make signoff ran the base and ECO round 1 in one chain and, beside it, the compact, the
speed grade and the fixed tile in another, so two sign-offs ran side by side, each followed or joined
by our own checks. Twice the machine ran out of memory and the kernel killed a sign-off:

- The base's sign-off, about 5 minutes in, while a CI trial of b287aa2 also ran. Available memory
  fell to 0.2 GB of 47 GB.
- The speed grade's sign-off, about 30 minutes in, beside the base's second sign-off (below), with
  nothing else of note running. Available memory fell to 0.6 GB.

.. code-block:: text

   Out of memory: Killed process 7357 (python3) total-vm:15056896kB, anon-rss:10567372kB
   Out of memory: Killed process 23410 (python3) total-vm:16868668kB, anon-rss:12092852kB

A killed sign-off gives no verdict, and make signoff counts it as failed, so the run ended with
"make signoff: failed: revisions compacts" after 2 h 59 min. The ECO revision and the
compact passed in the same run, with every check of our own. We then ran make signoff-base alone in
the same clone once the ECO revision's chain had ended, and, after the speed grade's kill, held the
fixed tile's chain until the base's sign-off had ended, so that no more than one sign-off and one set
of our own checks ran at once.

Results
-------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off
     - Record check
     - Our own checks
   * - base, 652 ps
     - killed; then SIGNOFF PASS, 29 passed (make signoff-base alone)
     - 17 of 17
     - every check passed, in both runs
   * - ECO round 1, 625 ps
     - SIGNOFF PASS, 30 passed
     - 18 of 18
     - every check passed
   * - compact, 625 ps
     - SIGNOFF PASS, 29 passed
     - 17 of 17
     - every check passed
   * - speed grade, 600 ps
     - killed after gatesim, with 24 of 24 passed; not run again
     -
     - every check passed
   * - fixed tile, 600 ps
     - SIGNOFF PASS, 30 passed
     - 18 of 18
     - every check passed

Each record check found every recorded figure equal, so the figures of the base, the ECO revision and
the compact are those of run 23 (for example setup at SS +20.2, +8.9 and +16.9 ps, and hold at FF
+1.9, +8.1 and +7.6 ps). The routed DEFs of the base, ECO round 1, the compact and the speed grade's
round 2 equal release 1.2's sums.

Two sign-offs side by side therefore no longer fit this machine, although release 1.1's run (run 23)
had 2.3 GB to spare. Make signoff now runs one configuration at a time by default, and SIGNOFF_SIDE_BY_SIDE=1 gives the
old order. That takes longer: by this run's times, about 45 minutes a sign-off with its checks, or
about four hours for all five. It has not been run whole in that order.

Not run: the speed grade's sign-off in this run. Its configuration and layout are those of release
1.2, whose sign-off (run 27) stands.

Release 1.3
===========

Release 1.3 is the fixed tile signed off at 600 ps, with the four released layouts rebuilt. We ran,
from a clean clone with an empty build/ (a link to an empty folder) and an empty HOME:

.. code-block:: text

   make release SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8

First attempt, at bbeffa0
-------------------------

The first attempt built every layout and ran every check of our own, which all passed, and rebuilt
the four released DEFs equal to release 1.2's. It took 1 h 32 min. Sign-off failed, because no step
before it had written the patched testbench's copy, which the fixed tile's design file lists. In our
working copy the bench runs of the patch stage's checks had written it earlier:

.. code-block:: text

   ERROR bench        0 of 1 items passed, 0 s
           error run: the design's bench: there is no file build/compact600_fix1/src/tb/spg_ahb_master.sv
   SIGNOFF FAIL scutum_spgemm_compact600_fix1 (not signed off): 21 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, goals, record; not applicable: antenna, rebuilt, levels, faults
   make release: failed: signoff

The fixed tile's layout goal (make LAYOUT=compact600_fix1 eco) now writes both patched copies, which
make release and make signoff-fix1 run ahead of sign-off (commit f29c57b).

Second attempt, at f29c57b
--------------------------

The second attempt was stopped part way, with the layouts built and sign-off running, when its
machine was shut down. It gave no verdict, and nothing of it is used here. The replacement machine
has the tool versions that tools/README.rst gives, and kept no build of the earlier one.

Third attempt, at f29c57b
-------------------------

The third attempt ran the same command on the replacement machine, from nothing, in a clone outside
/work. It gave SIGNOFF PASS on the fixed tile with 29 checks passed and the record check passing all 18
items, every check of our own passed, and the four released DEFs equalled release 1.2's. It took
56 min. Its clone was not beside the locked limits, so sign-off's lock check found nothing to compare
and was not applicable:

.. code-block:: text

   SIGNOFF PASS scutum_spgemm_compact600_fix1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

As a release has to compare the lock, we did not take it as the release run.

Release run, at 1377832
-----------------------

The release run is made at 1377832, which adds to f29c57b only the directed test of run 31 and its
make targets, outside make release. It ran in a clean clone beside /work's other checkouts, on the
replacement machine and from nothing, with an empty build folder and an empty HOME.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        16 of 16 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS scutum_spgemm_compact600_fix1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make eco-own-checks: every check passed
   build/pnr/5_route.def: OK
   build/eco1/5_route.def: OK
   build/compact/pnr/5_route.def: OK
   build/compact600/eco2/5_route.def: OK
   check-released failed the changed layout, as it must
   make release: every check passed

It took 51 min 37 s, and the machine's available memory fell to 18.5 GB of 47 GB at its lowest, with
one sign-off running (and, in its first 11 minutes, a CI trial beside it). Sign-off's last check
ended about 41 minutes after its start, and our own checks ran beside it.

The patch stage found and made the same change as in run 29:

.. code-block:: text

   eco_cones: 34165 register and port inputs compared on 512 vectors, 2 changed, 2 cells to copy
   Patch: removed u_regs._1190_ (AND2x2_ASAP7_75t_R), which drove only u_regs._0549_
   Patch: removed u_regs._1182_ (NOR2x1_ASAP7_75t_R), which drove only u_regs._0541_
   Patch: added fix1_1 (INVx1_ASAP7_75t_R) by its loads at 44.77 40.91 um
   Patch: added fix1_0 (INVx1_ASAP7_75t_R) by its loads at 45.68 42.80 um
   Patch: no timing repair, since no endpoint misses
   Patch: 2 cells added, 2 removed, 0 moved, 0 resized, of 110727
   Patch: 0 violations of the router's rules

The fixed tile's routed DEF (sha256 b455004c3d246357...) equals that of run 29's build, and that of
the third attempt. The record check passed all 18 of its items, and every one of the report's 100
figures equals the third attempt's but the RTL simulation's run time, so the figures of run 29 are
this run's: setup +7.3 ps at SS, +89.4 at TT and +133.0 at FF, hold +21.9, +13.3 and +7.6 ps, shift
setup +2207.3 ps, 2 cells added, 2 removed and 0 moved, mean clock arrivals of core_clk 332.6, 249.8
and 204.2 ps and of fabric_clk 189.1, 137.7 and 108.8 ps at SS, TT and FF (within 0.1 ps of the
compact's), 196.5 mW, IR drop 1.23% (8.6 mV), DRC 0 in the default draw of windows (167,045 stock
markers), LVS and routing clean, equiv and rtl against the patched RTL, gate-level simulation 24 of
24, coverage 99.6% of lines and 99.1% of branches, mutants 27 of 30 and 19 of 20.

Our own checks of the fixed tile, all passed: the routed netlist equivalent to the patched RTL,
check-frozen against the speed grade and its failing case, the routed-layout gate at 600 ps, the SLVT
share (13.2%), the scan shift simulation (16 of 16 chains), the four-state run of the patched
testbench, the layout timed at 625 and 652 ps with no failing endpoint, and the abstract against the
speed grade's (0 differences; its failing case fails with 3).

Not checked in this run: DRC outside the default draw of windows, and the directed test of run 31,
which make release does not run. It ran in the CI trial of 1377832, and make check-fix1-start-netlist
passed by hand on this run's routed netlist, which equals the third attempt's.

Released layouts and configurations
-----------------------------------

make check-released compared the four routed DEFs that the same command rebuilt from the frozen RTL
with runs/release_1_2_layouts.sha256 (run 27), and they are equal byte for byte. make
check-released-fails failed its changed layout, as it must.

.. code-block:: text

   build/pnr/5_route.def: OK
   build/eco1/5_route.def: OK
   build/compact/pnr/5_route.def: OK
   build/compact600/eco2/5_route.def: OK
   check-released failed the changed layout, as it must

The design file moved out of the shared settings into each configuration (commit 4e61387). The
merged settings of the four released configurations, printed by scripts/merged_config.py, are the
same at 1377832 as at ef1080f (release 1.2), while the fixed tile's differ from the speed grade's:

.. list-table::
   :header-rows: 1

   * - Configuration
     - ef1080f, sha256 of the merged settings
     - 1377832
   * - scutum_spgemm
     - 7f41ba88fa1c3794
     - 7f41ba88fa1c3794
   * - scutum_spgemm_eco
     - 760edd480d93ad65
     - 760edd480d93ad65
   * - scutum_spgemm_compact
     - af80df0b0c0609da
     - af80df0b0c0609da
   * - scutum_spgemm_compact600
     - db72e4d36ef2c4f1
     - db72e4d36ef2c4f1
   * - scutum_spgemm_compact600_fix1
     -
     - 2d0746d235bc2944

Their layouts and settings are unchanged, so their sign-offs stand as those of runs 23 (base, ECO
revision and compact) and 27 (speed grade); they were not run again. A whole make signoff of all five
configurations has not been run.

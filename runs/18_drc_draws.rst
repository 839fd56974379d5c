DRC on further windows of both revisions
========================================

Sign-off's DRC runs the deck on 138 of the die's 690 windows, drawn by a seed. Run 17 used the default
draw on both revisions, and run 13 a second draw (seed 7) on the base only. We ran two more draws on
the layouts of release 1.0 (commit 1f1673b, the routed DEFs and GDS of the working build, which are
identical to run 17's), each in a run of its own with its own output folder:

.. code-block:: text

   signoff run signoff/scutum_spgemm_eco.toml --only drc --seed 7 -j 6 --out build/signoff/eco_drc_seed7
   signoff run signoff/scutum_spgemm.toml --only drc --seed 11 -j 6 --out build/signoff/base_drc_seed11

Both passed:

.. code-block:: text

   scutum_spgemm_eco, seed 7
   PASS  drc          3 of 3 items passed, 2152 s
           note: the deck ran on 138 of the die's 690 windows; --seed draws others
           note: 169113 markers lie in 16 rules that stock blocks break too, and are not judged

   scutum_spgemm, seed 11
   PASS  drc          3 of 3 items passed, 2118 s
           note: the deck ran on 138 of the die's 690 windows; --seed draws others
           note: 167317 markers lie in 16 rules that stock blocks break too, and are not judged

In each, the GDS held every wire, via, pin and cell of the database, and the deck found 0 markers in
the rules that stock blocks pass.

Each draw is a sample. The windows of different seeds can overlap, and we did not count how many of
the 690 the four draws cover together, so the DRC figure still rests on sampled windows. These runs
are partial (SIGNOFF PARTIAL) and do not replace run 17.

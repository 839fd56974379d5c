Runs
====

One line per run that decided something; each has its record beside this file. Slack is the worst at
SS in functional mode, in ps, from the flow's own timer; hold is the worst at FF. Area is standard
cells plus macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core_clk
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 01 first synthesis
     - b1ac901
     - synthesis
     - -55 (estimate)
     - not recorded
     - not timed
     -
     -
     - 38,990
   * - 02 clock gating
     - 273dc4e
     - synthesis
     - -30 (estimate)
     - not recorded
     - not timed
     -
     -
     - 37,085
   * - 03 first placement
     - 00ede81
     - placement, no repair
     - -166.4
     - not recorded
     - not timed
     - not routed
     -
     - about 40,900
   * - 04 placement and clock tree
     - 3956eb9
     - clock tree
     - +12.3
     - 0
     - +1.9
     - not routed
     -
     - 40,804 placed
   * - 06 first routing trial
     - working tree before 4b6c224
     - detailed route
     - +16.9
     - 0
     - +5.3
     - 20 tracks at global route
     - 0
     - not recorded
   * - 07 full flow, clean checkout
     - 4b6c224
     - detailed route
     - +17.1
     - 0
     - +2.2
     - 20 tracks at global route
     - 0
     - 38,280 placed (17,213 cells, 21,067 macros)
   * - 08 first whole sign-off, stopped
     - 4b6c224
     - sign-off (12 checks)
     - not timed
     -
     -
     -
     -
     - as run 07
   * - 10 frozen outline, RTL freeze
     - 9d0aba4
     - detailed route
     - +19.7
     - 0
     - +4.3
     - 3 tracks at global route
     - 0
     - 39,193 routed (18,126 cells, 21,067 macros)
   * - 11 whole sign-off
     - e52e8de
     - sign-off, FAIL (exceptions)
     - +24.7 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 8 tracks at global route
     - 0
     - 38,783 (17,716 cells)
   * - 11 whole sign-off
     - 9d0aba4
     - sign-off, PASS
     - +18.7 (sign-off)
     - 0
     - +2.8 (sign-off)
     - 3 tracks at global route
     - 0
     - 38,869 (17,802 cells)
   * - 12 base rebuild: every arc timed at FF, supply pins, reset port buffers
     - 6f53dbf
     - detailed route
     - +17.1
     - 0
     - +3.2
     - 1 track at global route
     - 0
     - 38,685 routed (17,618 cells, 21,067 macros)
   * - 13 make signoff-base, clean checkout
     - 6f53dbf
     - sign-off, PASS
     - +20.2 (sign-off)
     - 0
     - +1.9 (sign-off)
     - 1 track at global route
     - 0
     - as run 12
   * - 14 base timed at 625 ps
     - 6f53dbf
     - timing report
     - -9.9 at 625 ps
     - -16.5 at 625 ps
     - +3.2
     - as run 12
     -
     - as run 12
   * - 15 ECO round 1
     - c14533e
     - detailed route, 625 ps
     - +10.2 at 625 ps
     - 0
     - +8.8
     - incremental
     - 0
     - 483 cells added, 101 resized
   * - 16 ECO round 1, sign-off at 625 ps
     - c14533e
     - sign-off, FAIL (power and IR: the workload ran at 652 ps); both pass in a run of their own
     - +8.9 at 625 ps (sign-off)
     - 0
     - +8.1 (sign-off)
     - incremental
     - 0
     - 38,723 (17,656 cells)
   * - 17 release 1.0: make signoff, both revisions, clean checkout, release bars
     - 1f1673b
     - sign-off, PASS (base and ECO)
     - +20.2 at 652 ps, +8.9 at 625 ps (sign-off)
     - 0
     - +1.9 base, +8.1 ECO (sign-off)
     - as runs 12 and 15
     - 0
     - 38,685 base, 38,723 ECO (17,618 and 17,656 cells)
   * - 18 DRC, further window draws (ECO seed 7, base seed 11)
     - 1f1673b
     - sign-off drc only, PASS on both
     - as run 17
     - 0
     - as run 17
     - as run 17
     - 0
     - as run 17
   * - 19 release 1.0 repeated on a replaced machine: make signoff, both revisions, clean checkout
     - 13d0f71
     - sign-off, PASS (base and ECO), record equal to run 17
     - as run 17
     - 0
     - as run 17
     - as run 17
     - 0
     - as run 17
   * - 20 compact, arrangement A (the plan's: register block in the east column)
     - working tree before ea79256
     - global route
     - +14.2 at 625 ps
     - not recorded
     - +6.4
     - 270 tracks (77 horizontal, 193 vertical)
     - not routed
     - 39,263 (18,196 cells, 21,067 macros)
   * - 20 compact, arrangement B (register block in the south operand channels)
     - working tree before ea79256
     - global route
     - +5.4 at 625 ps
     - not recorded
     - +5.2
     - 42 tracks
     - not routed
     - 39,320
   * - 20 compact, arrangement C (operand pins between the stacks as placed)
     - ea79256
     - detailed route
     - +2.0 at 625 ps
     - 0
     - +7.5
     - 46 tracks at global route
     - 0
     - 39,190 routed (18,123 cells, 21,067 macros)
   * - 21 compact, make signoff-compact, --record
     - ef9169d
     - sign-off, PASS (28 checks); our own check-model failed for want of pytest on the machine
     - +16.9 at 625 ps (sign-off); +15.5 at 652 ps (flow)
     - 0
     - +7.6 (sign-off)
     - as run 20 C
     - 0
     - 38,909 (17,842 cells, 21,067 macros)
   * - 22 base and ECO round 1 rebuilt from a clean checkout, release bars
     - ef9169d
     - base: sign-off, PASS, record 17 of 17; ECO: not finished; routed DEFs of both revisions equal to release 1.0's
     - as run 17
     - 0
     - as run 17
     - as run 12
     - 0
     - as run 17
   * - 23 release 1.1: make signoff of all three configurations from a clean checkout, release bars
     - 8c04d54
     - sign-off, PASS on base (29 checks), ECO round 1 (30) and compact (29), record check passed in each (17, 18 and 17 items); every own check; routed DEFs equal to runs 17 and 21
     - base +20.2, ECO +8.9, compact +16.9 (SS)
     - 0
     - +1.9, +8.1, +7.6 (FF)
     - as runs 17 and 21
     - 0 (sampled windows; compact also seeds 7, 11 and 13)
     - as runs 17 and 21
   * - 24 the routed compact timed at 600 ps, the speed grade's start
     - 28cd18b
     - timing of run 21's layout
     - -10.7 at 600 ps (28 endpoints)
     - -124.7
     - +7.5
     - as run 20 C
     - as run 21
     - as run 21
   * - 25 speed grade, round 1 (reset gate moved, bypass in SLVT)
     - 06e8e63
     - ECO round, detailed route
     - -0.2 at 600 ps (2 operand inputs)
     - -0.2
     - +7.5
     - incremental
     - 0
     - as run 21, 416 hold buffers added
   * - 25 speed grade, round 2 (hold repair only where it misses)
     - 596e52e
     - ECO round, detailed route
     - +10.0 at 600 ps
     - 0
     - +7.5
     - incremental
     - 0
     - as round 1
   * - 26 speed grade, make signoff-compact600 --record
     - 32faa7c
     - sign-off, PASS (29 checks); every own check
     - +7.3 at 600 ps (sign-off); +10.0 (flow)
     - 0
     - +7.6 (sign-off)
     - incremental
     - 0 (default draw)
     - 38,940 (17,873 cells, 21,067 macros)
   * - 27 release 1.2: make release from a clean checkout, release bars
     - ef1080f
     - speed grade sign-off, PASS (30 checks, record 18 of 18); every own check; base, ECO round 1 and compact DEFs equal to release 1.1's
     - +7.3 at 600 ps (sign-off)
     - 0
     - +7.6 (sign-off)
     - as run 26
     - 0 (default draw)
     - as run 26
   * - 28 reset-window test on the frozen RTL (make check-window-fails)
     - eba9707
     - bench, 12 of 12 runs fail as they must, each on the first-cycle checks
     -
     -
     -
     -
     -
     -
   * - 29 fixed tile: patch stage and signoff --record
     - 08998d2 (record 1da4b31)
     - patch stage (2 cells added, 2 removed, no repair), sign-off PASS (29 checks); every own check
     - +7.3 at 600 ps (sign-off); +10.0 (flow)
     - 0
     - +7.6 (sign-off)
     - incremental
     - 0 (default draw)
     - 38,940 (17,873 cells, 21,067 macros)
   * - 30 release 1.3: make release from a clean checkout, release bars
     - 1377832
     - fixed tile sign-off, PASS (30 checks, record 18 of 18); every own check; the four released DEFs equal to release 1.2's
     - +7.3 at 600 ps (sign-off)
     - 0
     - +7.6 (sign-off)
     - as run 29
     - 0 (default draw)
     - as run 29
   * - 31 directed test of a START after a fabric reset alone
     - 1377832
     - RTL and routed netlist pass in both modes; the bad copy fails, as it must
     -
     -
     -
     -
     -
     -
   * - 32 whole make signoff of five configurations, release bars
     - b287aa2
     - base and speed grade sign-offs killed for want of memory; ECO revision (30), compact (29) and fixed tile (30) PASS, base PASS (29) run again alone; every own check
     - as runs 23, 27 and 30
     - 0
     - as runs 23, 27 and 30
     - as runs 23, 27 and 30
     - 0 (sampled draws)
     - as runs 23, 27 and 30
   * - 33 fold unit schedule: merge-rate jobs, schedule search, unit test
     - ab5e773, 5aeed36
     - released fold unit fails 6 rate checks (1,085 pass cycles against 843; 3.88 triples a cycle), fixed unit passes (834; 5.59); search 147 states, no miss; unit test 87,445 records
     -
     -
     -
     -
     -
     -
   * - 34 fixed tile, new layout in the compact's slot, rounds at 600 ps
     - 8920234 and the pin fix after it
     - synthesis 93,086 cells, 65.9%; detailed route 0 violations; round 2 no failing endpoint; fabric_clk mean arrival brought to the compact's, core_clk 23 ps late
     - +7.7 at 600 ps (flow)
     - 0
     - +7.5 (flow)
     - 79 and 5 tracks at global route
     - 0 (router)
     - 38,153 (17,086 cells, 21,067 macros, synthesized)
   * - 35 fixed tile, new layout: signoff --record
     - 77af234
     - not complete at landing: 15 checks passed (frozen, equiv, rtl, bench, slack 42 of 42, corners, power among them), electrical failed (slew of 15 pins at SS, 338.4 ps against 320 ps), gatesim failed in the limits run (the merge-rate job's expected values read an unset bench variable)
     - passed (sign-off's slack check)
     - 0
     - passed (slack check)
     - as run 34
     - not run at landing
     - as run 34
   * - 36 fixed tile: testbench fix, own clock tree, scan_en slew, signoff --record
     - 0a6b60d, 8719596; record 6ee32c5
     - SIGNOFF PASS (29 checks, goals 15 of 15): clock arrivals within 2 ps of the compact's at SS, TT and FF, electrical 13 of 13, gatesim 24 of 24
     - +10.0 at 600 ps (flow); +8.4 (sign-off)
     - 0
     - +5.8 (flow); +7.7 (sign-off)
     - 54 and 3 tracks at global route
     - 0 (default draw)
     - 39,596 (18,529 cells, 21,067 macros, routed)

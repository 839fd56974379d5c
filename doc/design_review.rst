Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the
requirements and the plan. Each finding below is a case worked through the plan that failed, the fix
now in the specification, and the test or run that covers it. A second set of cases (S1 to S4) came
from a later reading of the plan and the requirements. The plan's compact derivative was reviewed the
same way before its layout began (R20 to R25). The first form of the plan's speed grade at 600 ps,
which laid the frozen RTL out afresh in the compact's slot, was reviewed the same way with the released
layouts' measured figures (R26 to R30). R27 and R29 led to its present form, a timing ECO on the
compact's routed database. The reset-window fix has a table of its own below (R31 to R35), and so has
the fold unit's schedule (R36 to R40).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Sort key {parity, band, column, row}: a block with the tail of k-step 3 and the head of k-step 4 in
       bands 0 and 2 put a k-step 3 product into run 4, which came out unsorted.
     - serious
     - Key {empty, band, k-step, column, row}.
     - bench run test=review, case r1. The pair generator never puts two k-steps into one block, so the
       case checks the result but cannot show the hazard itself.
   * - R2
     - One parity bit per run: k-steps 1 and 3 in band 1 with k-step 2 only in band 0 built one unsorted
       run with a repeated key.
     - serious
     - 4-bit k-step number on each lane, one directory entry per number, empty runs included.
     - bench run test=review, case r2; random jobs with sparse columns
   * - R3
     - Chunks closed on operand fit: fifteen 16 x 16 k-steps gave about 640 products per band, past a
       region's 512.
     - serious
     - The chunk closes before any k-step that would take a band past 512, counting the accumulated
       run; only a lone k-step that cannot fit is an error.
     - bench run test=limits (512 in a band, one past it alone and in a chunk)
   * - R4
     - Fold by arrival: 1.0, 2^-24, 2^-24 from runs 0, 2, 3 gave 1.0 instead of 1 + 2^-23.
     - minor
     - Input numbers travel with each triple; fold order ((v0 + v1) + (v2 + v3)).
     - bench run test=review, case r4; model unit test
   * - R5
     - Groups streaming back to back folded eight equal keys in a row.
     - minor
     - The root marks each group's end; the fold unit never folds across it.
     - bench run test=review, case r5; merge_rate on the workload
   * - R6
     - The result order was called key order.
     - minor
     - The interface states band, then column, then row.
     - every bench run checks the exact beat sequence
   * - R7
     - A gate enable reset to 0 froze the packer's registers, so res_tvalid kept its power-up value.
     - serious
     - Every clock gate is enabled during its domain's reset; resets last at least two cycles.
     - four-state simulation after reset (make xprop); gate-level runs from random and all-ones starts
   * - R8
     - op_tready high when core_rst_n fell between edges accepted a beat that the loader dropped; an
       AHB-Lite write in the first cycle after fabric_rst_n rose was lost.
     - serious
     - op_tready, res_tvalid and irq gated by the asynchronously asserted reset; AHB-Lite address phase
       captured without reset; ahb_hreadyout low until the synchronized reset releases.
     - bench runs test=core_reset and test=fabric_reset
   * - R9
     - A fabric reset just after a START tore the configuration crossing; a core reset during a START
       could run the job twice or not at all.
     - serious
     - Holding registers without reset; each side drops its request while the other is in reset and
       re-requests only after the acknowledge is seen low; abandoned jobs are reported.
     - bench runs test=start_reset, test=core_reset and test=fabric_reset
   * - R10
     - After an error the next job took the failed job's remaining beats; a core reset mid-tile left the
       writer's packet open.
     - serious
     - Discard to op_tlast after an error; errored tile closed with res_tlast and an error mark; source
       and writer share core_rst_n (integration notes).
     - bench runs test=malformed (malformed stream then a good job) and test=core_reset
   * - R11
     - Repeated or descending indices built runs with repeats or out of order.
     - minor
     - The loader checks strict ascent and the header counts; op_tlast early or late is a format error.
     - bench run test=malformed, one case each
   * - R12
     - A 55 x 84 um engine tile left a 21.6 um channel at 83 to 95% after growth.
     - serious
     - Engines at a 62 um pitch with a 29 um channel, spill allowed into the middle strip, west region
       narrowed to about 85 um.
     - floorplan check (engine channel utilization); placed timing of the leaf prefetch paths
   * - R13
     - Sign-off would count the fakeram Liberty power and the specification's figures together
       (273 mW against 120 mW).
     - serious
     - Run-time Liberty copies without power tables, named in sign-off's macro entries.
     - sign-off power report, macro power 120 mW: 120.6 mW at 9d0aba4 (runs/11_whole_signoff.rst)
   * - R14
     - One feed point per bump gave about 3.1% drop on average and 5% over the engines.
     - serious
     - Feed points along the M9 strap under each 16 um pad, wider engine tiles, denser straps over the
       engine rows.
     - sign-off ir check on the routed layout: 0.94% on the worst rail at 9d0aba4 (runs/11)
   * - R15
     - The cell setting allows 240,000 synthesized cells against the planned 80,000.
     - serious
     - None: the setting is a ceiling on purpose; the planned size stays 80,000.
     - cell count per unit at first synthesis (runs/)
   * - R16
     - The stage budget was stated in derated delay.
     - minor
     - About 550 ps of Liberty delay per stage at 652 ps and 524 ps at 625 ps.
     - placed timing at SS (runs/)
   * - R17
     - A base near the 35% SLVT cap leaves the ECO nothing to swap.
     - minor
     - The base stays at or under about 25% SLVT.
     - Vt-mix check on the base revision (make check-vt): 11.4% SLVT routed at 9d0aba4
   * - R18
     - Stated drain and issue rates were optimistic.
     - minor
     - Both rates stated; neither is a target.
     - none needed
   * - R19
     - The plan said the kit had no model of fakeram_256x64.
     - minor
     - Corrected: the kit ships one.
     - none needed
   * - S1
     - 512 k-steps of 2 A entries and 1 B entry fill one set, but the generator needs a record of about
       76 bits for each k-step, and empty k-steps have no bound at all. A private record limit in the
       loader would cut sets differently from the model.
     - serious
     - A set holds at most 15 k-steps, empty ones included; the limit is in the interface and the model.
     - bench run test=limits (many tiny k-steps)
   * - S2
     - A two-cycle core reset during a START handshake released the core while its synchronizer still
       showed the old request, so the core started the abandoned job.
     - serious
     - Each side's in-reset flag stays set until its synchronizer has shown the other's request low, and
       the core ignores requests while its flag is set.
     - bench run test=start_reset
   * - S3
     - An AHB-Lite write whose data phase was cut by fabric_rst_n was carried out after the reset with
       whatever data the master then drove.
     - serious
     - The captured transfer-valid flag is cleared directly by fabric_rst_n; address and control stay
       without reset.
     - bench run test=fabric_reset
   * - S4
     - An error found after op_tlast was accepted made the loader discard the next job's stream.
     - serious
     - The loader records op_tlast and discards only when it has not been accepted; otherwise op_tready
       stays low until the next START.
     - bench run test=error_after_tlast
   * - R20
     - The base's arrangement shrunk into the compact core: its west region (85.80 um with the spine)
       and three engines at the least channel of 29.16 um (189.96 um) left 2.88 um of width. An
       engine's 1,628 um2 of placed cells then filled its channel and spill to 59% (55% needs 31.4 um
       channels), and the packer (about 407 um2) and the register block (about 713 um2) had no column.
     - serious
     - The operand banks are stacked two high, so the west region is 49.92 um, the packer column keeps
       10.8 um and each engine channel is 38.48 um, with the engine's cells at about 50% and no spill.
     - the compact's floorplan check, which reports the placed density of each engine channel, the
       middle strip and the east column against 55%; run 20
   * - R21
     - With the engines spilling into a 39.42 um middle strip, the multipliers, sorter and distributor
       (about 4,030 um2) sat at 69% against 49% in the base, with 708 horizontal M4 and M6 tracks between
       the spill zones against 1,151.
     - serious
     - The R20 arrangement removes the spill, so the strip from the west edge to the packer column holds
       the loader to the distributor at about 51%. Each candidate placement is judged by global-route
       overflow and placed density per region before any detailed route.
     - run 20, one section for each arrangement tried, with its overflow, congestion map and densities
   * - R22
     - A compact tile closed at 652 ps could not serve a 9.6 Gb/s die: the base's +20.2 ps at 652 ps is
       about -6.8 ps at 625 ps on the same paths.
     - serious
     - The compact is synthesized and closed at 625 ps (its locked limits set core_clk at 0.625 ns), and
       its routed layout is also timed at 652 ps.
     - the compact's whole sign-off run at 625 ps (run 21), and make compact-timing-652 in both modes
       at SS and FF
   * - R23
     - Three engines at 29.16 um were given as 190.08 um wide instead of 189.96 um.
     - minor
     - Corrected in the plan.
     - none needed
   * - R24
     - The plan put the pins on M4 to M7, but only M4 and M6 run east to west, and with stacked operand
       banks the op_* pins have only the west edge between the stacks.
     - minor
     - op_* stands on M4 and M6 between the stacks, where its 291 pins fit on every second track (about
       718 places).
     - the compact's floorplan check: pin edges, pins on one layer at least two tracks apart, and no
       operand pin beside a macro
   * - R25
     - The floorplan check expected the base's R0 and MY orientations and its 58% utilization, while
       the compact allows MX and R180 and fills its core to 64.5%.
     - minor
     - The compact's check reads targets of its own (orientations, die area, utilization, region
       densities, pin spacing), and the base's check is unchanged.
     - make compact-check-floorplan, and make compact-check-floorplan-fails on a layout that breaks
       the die area, the orientations and the middle strip's density
   * - R26
     - Closure was judged in sign-off's timer alone, but the routed-layout check fails on any negative
       slack in the flow's timer, which read +2.0 ps where sign-off read +16.9 ps on the compact
       (run 21). A layout at +10 ps in sign-off would read about -5 ps in the flow's timer and fail the
       release.
     - serious
     - Setup and hold at or above zero in both timers, in func and shift, at SS and FF.
     - each round's timing in the flow's timer (make compact600-eco-timing), and sign-off's slack check
       of the speed grade's configuration
   * - R27
     - Equal LEF views do not make a drop-in tile. The port budgets count from the block's mean clock
       arrival, so a die balances its tree to the compact's insertion delay (core_clk 333, 250 and
       204 ps at SS, TT and FF). A rebuilt tree need not keep it (fabric_clk moved 68 ps between the
       base and the compact), and a core_clk 15 ps late takes 15 ps of the 240 ps result budget while
       every check of the block passes.
     - serious
     - The speed grade is a timing ECO on the compact's routed database, with the outline, macros, pins,
       power grid and clock tree frozen. Its power and IR figures go into the integration notes.
     - sign-off's frozen check against the compact's routed DEF, and the mean clock arrivals of core_clk
       and fabric_clk at SS, TT and FF compared with run 21's, recorded in the speed grade's run records
       (runs 26 and 27)
   * - R28
     - The core reset synchronizer is clocked about 51 ps after the mean arrival, and at 600 ps the
       op_tready reset-gate path loses 12.5 ps of its budget, so the compact's +2.0 ps in the flow's
       timer becomes about -10.5 ps. With the tree frozen, the clock cannot be moved to help it.
     - minor
     - The path is closed in its data cells: the synchronizer flop's size and Vt, the test bypass, the
       gate and the output buffer by the pin.
     - the rounds' report of the op_tready reset-gate path at SS in both timers (runs 25 and 26)
   * - R29
     - The op_* pin band is taken from the placed operand banks, and the grid's straps are supply pins
       in the LEF view, so a moved bank changes the pins or fails the floorplan check.
     - minor
     - Macros, pins and the power grid are frozen by the ECO.
     - sign-off's frozen check (ports, pins, pin order, outline, supply layers), and make
       compact600-check-frozen against the compact
   * - R30
     - A third sign-off beside two would exhaust the machine's memory. Run 23 fell to 2.3 GB free of
       47 GB with two sign-offs of about 9 GB each.
     - minor
     - Release 1.2 signs off the speed grade alone. It rebuilds the base, the ECO revision and the
       compact to routed DEFs that equal release 1.1's byte for byte, and their sign-offs stay those of
       run 23, whose inputs are unchanged.
     - the release record of release 1.2 (run 27), with its lowest free memory

Reset-window fix
----------------

R31 is the defect that the fix removes. It was found by reading the RTL against the interface
document, and every released tile carries it. The first form of the fix put the fixed RTL into rtl/,
tested each reset alone and kept two candidate fixes. It was reviewed in the same way, and R32 to R35
led to its present form, with its RTL and test changes as patches that make applies to copies.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R31
     - Both resets held, fabric_rst_n released first and a START written in the first fabric cycle
       after it. The fabric reset had cleared the fabric's copy of the core's in-reset flag, and the
       copy needs two fabric edges to refill while ahb_hreadyout is already high. STATUS read
       CORE_IN_RESET = 0, the START got OKAY and set BUSY, and ABANDONED and IRQ_STATUS.ABANDONED
       followed, where the interface requires an ERROR response. A fabric release within the core's
       in-reset cycles after core_rst_n rises fails in the same way.
     - serious
     - The copy is taken by a two-flop synchronizer without reset (spg_sync with HAS_RESET = 0), which
       keeps sampling through the fabric reset. It is built as a functional ECO on the speed grade's
       routed database. The released tiles carry the defect as an erratum in the interface.
     - the patched testbench's power-on sequence, which fails on the frozen RTL (make
       check-window-fails, run 28) and passes on the patched RTL and on both netlists of the fixed tile
       (sign-off's bench and gatesim, run 29); a START in the first cycle after a fabric reset alone
       is still accepted on the patched RTL, and refused on a copy whose flag copy resets to 1 (make
       check-fix1-start and check-fix1-start-fails, run 31)
   * - R32
     - With the fixed RTL in rtl/, every layout would be synthesized from it, and every configuration
       takes design.json, which lists rtl/. The four released layouts would then no longer equal
       release 1.2's DEFs, and their equivalence, bench and coverage checks would judge the fixed RTL.
     - serious
     - The RTL and testbench changes are patches in eco/fix1 that make applies to copies. The fixed
       tile has a synthesis folder and a design file of its own, and the released configurations keep
       their settings.
     - make check-released on the four released DEFs, and the fixed tile's rtl and equiv checks
   * - R33
     - Tests of each reset alone never reach the defect. After a fabric reset alone the core runs, so
       the copy's reset value of 0 is right, and the released reset tests, which already access the
       registers in the first cycle after each reset, pass on the frozen RTL.
     - serious
     - The test names the case: both resets held and the fabric released first, the other order of
       release too, in functional and test mode.
     - run 28, in which the patched testbench fails on the frozen RTL
   * - R34
     - A new test had no place in sign-off. The bench already has twelve runs, the most that sign-off
       takes, a further bench counts for coverage and mutants but not at a release, and the testbench
       is locked as released.
     - serious
     - The test is added to the power-on sequence of the testbench's copy, so every one of the twelve
       runs and the gate-level simulation take it.
     - sign-off's bench and gatesim on the fixed tile at the release bars (release 1.3, run 30)
   * - R35
     - Holding ahb_hreadyout low until the copy refills fails test mode. With test_mode = 1 the reset
       leaves at the port, and the locked test_mode run checks that ahb_hreadyout is high at once and
       that a write in the first cycle completes within two fabric periods. The hold also needs a new
       register, which would be a new sink in the frozen clock tree and a new scan flop.
     - serious
     - Only the reset-less synchronizer is kept.
     - the locked test_mode run on the fixed tile

Fold unit schedule
------------------

R36 is the defect that the change removes, and every released tile carries it. The change was
reviewed in the same way before its layout, and R37 to R40 are what that review and the first
synthesis found.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R36
     - A pass over keys that each have four terms in one group, one term a cycle. The released fold unit
       gives a four-term record the adder slots c, c + 1 and c + 5 after its close c, and the next such
       key closes at c + 4 and needs c + 4 and c + 5, so the tree waits two cycles on every key. A
       three-term record's slot c + 4 meets the first pair of a key that closes four cycles later.
     - serious
     - Each addition has a window after the close and the adder takes the one with the least slack:
       first pair at c or c + 1, second pair at c + 1 or c + 2, final add as its pair sum leaves the
       adder or a cycle later, and by c + 6, with a line of ten stages. The tree never waits.
     - the search of every input sequence (make check-model); the fold unit's own test and its failing
       case on the released unit (make check-fold-unit, check-fold-unit-fails); the patched testbench's
       merge-rate jobs (run 33)
   * - R37
     - Fixed slots cannot work for any latency: for four-term keys a final slot at m + 4 after the later
       pair m always equals a first or second pair slot of a key that closes m + 4 - a later, for each
       pair slot a, and that gap is at least four. A window is needed on at least one addition.
     - serious
     - Windows on all three, each found necessary by the search: with any one window a cycle shorter,
       or a line of nine stages, some input sequence misses.
     - the search's failing cases (tests/model)
   * - R38
     - A first pair that waits a cycle after its close reads the collector, whose entry of the next
       key's first input has been overwritten by then (a key of v0 and v2 closed by a key that starts
       with v0).
     - serious
     - The term that the closing cycle overwrites is kept in a register (overwritten) and used in its
       place.
     - the fold unit's own test, whose random keys start with every input
   * - R39
     - The testbench's runs have few keys of three or four terms in one group. A copy of the changed unit
       that never started a waiting final add passed all twelve runs of sign-off's bench.
     - serious
     - The fold unit's own test (random keys of one to four terms, bubbles, ends of group, clears and
       special values, compared bit for bit) and the merge-rate jobs in the patched testbench.
     - make check-fold-unit, which fails on that copy; make check-fold-unit-mutant, which must see it
       fail on sign-off's surviving mutant 103, a final add's sum never kept (run 36)
   * - R40
     - The first form held both operands of a waiting first pair in two new registers. The compact core
       was then 66.0% full, above the floorplan's ceiling of 66%, and the floorplan stopped.
     - serious
     - One register keeps only the overwritten term (R38), and the core is 65.9% full.
     - the fixed tile's floorplan stage (run 34)

# Scutum-SPGEMM

Scutum-SPGEMM is the outer-product sparse matrix-multiply (SpGEMM) engine of a data-center
sparse-tensor accelerator, one of 64 on the die. Each copy computes one output tile of C = A x B:
A arrives as compressed columns and B as compressed rows (BF16 values, 12-bit indices) on a 256-bit
AXI4-Stream, eight multiplier lanes form exact FP32 products, a bitonic sorter and a band
distributor hand them to six merge engines, and each engine merges its row band's runs with an FP32
adder in a fixed order. The tile leaves on a 512-bit AXI4-Stream, and AHB-Lite registers start jobs
and report them. The block is built flat in ASAP7 with 36 SRAM macros, closed at 652 ps on the core
clock, and then taken to 625 ps by timing ECO on the routed database. A compact derivative lays the
same RTL out afresh at 625 ps in a die of 89.5% of the base's area, so that one tile serves dies
with either memory bin. Its speed grade takes the compact to 600 ps for the 10.0 Gb/s stack bin by
two timing ECO rounds on the compact's routed database, and keeps the compact's slot exactly. The
fixed tile is the tile for a new die of any bin: the same RTL with the reset-window fix and a fold-unit
schedule that never holds the merge tree, laid out afresh in the compact's slot and taken to 600 ps by
the speed grade's two rounds.

![Routed layout](runs/layout_routed.png)

This revision lays out the fixed tile anew, since the fold unit's schedule adds about 150 registers
to each merge engine, and signs it off: SIGNOFF PASS at 600 ps with --record (run 36, commit 8719596;
29 checks passed, goals 15 of 15), setup +8.4 ps at SS and hold +7.7 ps at FF, with both clocks'
mean arrivals within 2 ps of the compact's at SS, TT and FF, so that it takes the compact's slot. It
has not had a release run. The released tiles' sign-offs are those of release 1.1 (run 23,
commit 8c04d54: SIGNOFF PASS on the base at 652 ps, ECO round 1 at 625 ps and the compact at 625 ps),
release 1.2 (run 27, commit ef1080f: the speed grade at 600 ps) and release 1.3 (run 30, commit
1377832: the first fixed tile, a functional ECO on the speed grade's routed database), whose
configurations' settings and layouts are unchanged. The patch stage that built release 1.3's fixed
tile (flow/scutum_spgemm_compact600_fix1/patch.mk and patch.tcl, scripts/eco_cones.py) stays in the
tree and runs at commit 1377832; no target runs it now. The compact's die is 282.96 x 212.22 um
(60,050 um2, 89.5% of the base's), and the speed grade's and the fixed tile's are the same.

## Erratum of the released tiles

The five released tiles (the base, the ECO revision, the compact, the speed grade and release 1.3's
fixed tile) hold the merge tree for one or two cycles on most keys that have three or four terms in
one group of a pass, since their fold unit gives each addition a fixed adder slot. Results are the
same, bit for bit, and only PASS_CYCLES and JOB_CYCLES are longer: a pass over keys of four terms takes
about 1.4 times its reads, and a sustained workload whose keys recur in every k-step merges 3.9
triples a pass cycle at E = 6 against the specification's 5.4 (run 33). The fixed tile of this
revision does not have the fault.

The four tiles released before release 1.3 (base, ECO revision, compact and speed grade) clear the
fabric side's copy of the core's in-reset flag in a fabric reset. When the fabric reset ends while the core is in reset, as at
a power-on that releases fabric_rst_n first, STATUS reads CORE_IN_RESET = 0 for two fabric cycles, and a
START written then gets OKAY and is reported ABANDONED instead of getting the ERROR response. Software
on a die with a released tile waits four fabric_clk cycles after fabric_rst_n rises before its first
access to STATUS or CONTROL. doc/interface.rst gives the conditions and the workaround, and the fixed
tile does not have the defect (runs 28 and 29).

## Targets and results

The figures of the base, the ECO revision and the compact are from run 23 (release 1.1): sign-off's
whole runs of the three configurations in `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of 8c04d54, and our own checks in the same command. The speed grade's are from run 27
(release 1.2), whose figures equal those of run 26, its record. Release 1.3's fixed tile's are from run 30
(release 1.3), whose figures equal those of run 29, its record. The new fixed tile's are from run 36:
sign-off with --record at 8719596, the flow's timer and our own checks on the same layout. The routed layouts are identical to
those of runs 17 (base and ECO revision) and 21 (compact), each record check found the recorded
figures equal, and the base's and the compact's sign-off reports equal those of runs 22 and 21 in
every figure but the simulation's run time. The compact's routed layout is pictured in
runs/compact_routed.png.

| Target | Specification | Base, 652 ps | ECO round 1, 625 ps | Compact, 625 ps | Speed grade, 600 ps | Release 1.3's fixed tile, 600 ps | Fixed tile, new layout, 600 ps |
|---|---|---|---|---|---|---|---|
| core clock period, func | 652 ps, then 625 ps; 600 ps for the speed grade | met: setup +20.2 ps at SS, +111.7 at TT, +159.9 at FF | met: setup +8.9 ps at SS, +98.5 at TT, +145.1 at FF | met: setup +16.9 ps at SS, +104.8 at TT, +144.0 at FF; at 652 ps +15.5 at SS (flow's timer) | met in both timers: setup +7.3 ps at SS, +89.4 at TT, +133.0 at FF (sign-off), +10.0 at SS (flow's timer); at 625 and 652 ps +22.6 and +36.1 at SS (flow's timer) | met in both timers: setup +7.3 ps at SS, +89.4 at TT, +133.0 at FF (sign-off), +10.0 at SS (flow's timer); at 625 and 652 ps +22.6 and +36.1 at SS (flow's timer) | met in both timers: setup +8.4 ps at SS, +97.5 at TT, +143.6 at FF (sign-off), +10.0 at SS (flow's timer); no failing endpoint at 625 or 652 ps (flow's timer) |
| hold, func | slack >= 0 at SS and FF | +22.1 ps at SS, +13.1 at TT, +1.9 at FF | +24.9 ps at SS, +15.2 at TT, +8.1 at FF | +21.9 ps at SS, +12.8 at TT, +7.6 at FF | +21.9 ps at SS, +13.3 at TT, +7.6 at FF | +21.9 ps at SS, +13.3 at TT, +7.6 at FF | +21.1 ps at SS, +13.6 at TT, +7.7 at FF |
| scan shift mode, 5 ns | setup and hold >= 0 | setup +2108.8 ps at SS, hold +1.9 ps at FF | setup +2108.8 ps at SS, hold +8.1 ps at FF | setup +2164.0 ps at SS, hold +7.6 ps at FF | setup +2207.3 ps at SS, hold +7.6 ps at FF | setup +2207.3 ps at SS, hold +7.6 ps at FF | setup +2208.4 ps at SS, hold +7.7 ps at FF |
| clock tree | slew at most 60 ps at TT; port registers within 5% or 30 ps of the mean | slew 34.3 ps, skew 22.3 ps, port skew 6.2 ps, latency 335 ps (core_clk, SS) | the base's tree, unchanged: slew 34.3 ps, skew 22.3 ps, port skew 6.2 ps, latency 335 ps | its own tree: slew 27.1 ps, skew 24.2 ps, port skew 10.4 ps, latency 333 ps | the compact's tree, unchanged: slew 27.1 ps, skew 24.2 ps, port skew 10.3 ps; mean arrivals within 0.1 ps of the compact's at SS, TT and FF (core_clk 332.6, 249.8, 204.2 ps) | the speed grade's tree, unchanged: slew 27.1 ps, skew 24.2 ps, port skew 10.4 ps; mean arrivals within 0.1 ps of the compact's at SS, TT and FF | its own tree: slew 33.7 ps, skew 27.0 ps, port skew 12.6 ps; mean arrivals within 2 ps of the compact's at SS, TT and FF (core_clk 331.5, 250.5, 205.9 ps; fabric_clk 187.3, 137.7, 110.0 ps) |
| router violations, DRC, LVS | none | 0; DRC 0 markers in rules that stock blocks pass (138 of 690 windows; 169,516 markers in the 15 rules that stock blocks break); LVS passes | 0; DRC 0 (138 windows; 169,529 stock markers); LVS passes | 0; DRC 0 (128 of 638 windows; 167,050 stock markers; three further draws also 0, run 23); LVS passes | 0; DRC 0 (default draw; 167,043 stock markers); LVS passes | 0; DRC 0 (default draw; 167,045 stock markers); LVS passes | 0; DRC 0 (default draw, 128 of 638 windows; 167,920 stock markers); LVS passes |
| static IR drop | 2.5% per rail | 0.97% (6.8 mV), fed at 210 VDD and 200 VSS points under the bumps | 1.00% (7.0 mV), at the same points | 1.21% (8.5 mV), fed at 175 VDD and 140 VSS points | 1.23% (8.6 mV), at the compact's feed points | 1.23% (8.6 mV), at the compact's feed points | 1.21% (8.5 mV), at the compact's feed points |
| power (estimate: typical-only memory views) | macros 24 x 4 + 12 x 2 = 120 mW | 185.9 mW at TT on the workload, of which macros 120.5, clock 25.7, leakage 0.18 | 188.6 mW at TT on the workload at 625 ps, of which macros 120.6, clock 26.7, leakage 0.18 | 193.6 mW at TT on the workload at 625 ps, of which macros 120.6, clock 31.2, leakage 0.22 | 196.7 mW at TT on the workload at 600 ps, of which macros 120.6, clock 32.5, leakage 0.22 | 196.5 mW at TT on the workload at 600 ps, of which macros 120.6, clock 32.4, leakage 0.22 | 191.0 mW at TT on the workload at 600 ps, of which macros 120.6, clock 27.6, leakage 0.19 |
| SLVT share (make check-vt) | at most 35%, base at or under about 25% | 10.4% of 99,822 standard cells | 10.3% of 100,305 | 13.2% of 100,650 | 13.2% of 101,066 | 13.2% of 101,066 | 9.5% of 106,869 |
| ECO changes | under 4% of the base's cells added or moved (of the compact's for the speed grade) | | 483 added, 1 moved: 484, against at most 3,992 (4% of 99,822); 101 resized |  | 416 added, 11 moved: 427, against fewer than 4,026 (4% of the compact's 100,650); 270 resized | 2 added, 2 removed, 0 moved: 4, against at most 1,010 (1% of the speed grade's 101,066); 0 resized | a new layout; its rounds 1 and 2 added 464 cells, moved 48 and resized 305 |
| frozen design | RTL, logic, macros, pins, grid, clock tree, outline | | sign-off's frozen check and make check-frozen pass; equivalent to the RTL | a new layout of the frozen RTL (9d0aba4) | sign-off's frozen check against the compact (ports, logic, clock tree, pins, pin order, outline, M8 and M9) and make compact600-check-frozen pass; equivalent to the RTL; the LEF equals the compact's in outline and every pin | sign-off's frozen check against the speed grade (ports, clock tree, pins, pin order, outline, M8 and M9) and make fix1-check-frozen pass; the logic changes in the two stages of u_regs.u_flag_sync only; equivalent to the patched RTL; the LEF equals the speed grade's in outline and every pin | sign-off's frozen check against the speed grade (ports, pins, pin order, outline, M8 and M9) and make fix1-check-frozen pass; equivalent to the patched RTL; the LEF equals the speed grade's in outline and every pin |
| utilization, outline | 58%, 4:3, fixed at RTL freeze | 58% of the scan-inserted netlist in a die of 299.16 x 224.37 um (67,122.5 um2); 60.1% routed | the same outline | 64.6% of the scan-inserted netlist in a die of 282.96 x 212.22 um (60,049.8 um2, at most 60,410); 67.7% routed | the compact's outline; 67.7% routed | the compact's outline; 67.7% routed | the compact's outline; 65.9% of the scan-inserted netlist; 68.8% routed |
| merge rate, sustained workload | at least 5.4 triples per pass cycle | 5.54 | the same RTL | 5.54 | 5.54 | 5.54 | 5.53; 5.59 on the merge-rate workload, whose keys recur in every k-step |
| synthesized cells | about 80,000 planned, ceiling 160,000 | 88,062 (27,555 flip-flops), 99,822 placed with scan, tree and repair | 100,305 placed, 60.2% routed | 87,676 at 625 ps (27,555 flip-flops), 100,650 placed | the compact's netlist, 101,066 placed | 88,310 from the patched RTL at 625 ps (files.synth); the speed grade's netlist with the patch, 101,066 placed | 93,050 from the patched RTL at 625 ps (28,437 flip-flops), 106,869 placed |
| macros | 36 | 36 (12 fakeram7_256x32, 24 fakeram_256x64) | the same 36, in the same places | the same 36, stacked two high in the west | the compact's 36, in the same places | the speed grade's 36, in the same places | the compact's 36, in the same places |
| coverage | 90% of lines and branches | 99.6% of lines, 99.1% of branches | the same RTL | 99.6% of lines, 99.1% of branches | 99.6% of lines, 99.1% of branches | 99.6% of lines, 99.1% of branches (patched RTL) | 99.4% of lines, 98.6% of branches (patched RTL) |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20; a second draw (seed 7) 28 of 30, 18 of 20 (run 05) | the same RTL | 27 of 30, 19 of 20 (the same draw) | 27 of 30, 19 of 20 (the same draw) | 27 of 30, 19 of 20 (patched RTL, the same draw) | 27 of 30, 18 of 20 (patched RTL, the same draw); the new survivor fails the fold unit's own test (make check-fold-unit-mutant) |
| equivalence, gate-level simulation, scan chains | proved; bench passes on both netlists; every chain shifts | EQUIVALENT; gatesim 24 of 24; 16 of 16 chains | EQUIVALENT (make eco-eq and sign-off's equiv); gatesim 24 of 24; 16 of 16 chains (make eco-check-scan) | EQUIVALENT; gatesim 24 of 24; 16 of 16 chains | EQUIVALENT (make compact600-eco-eq and sign-off's equiv); gatesim 24 of 24; 16 of 16 chains | EQUIVALENT to the patched RTL (make fix1-eco-eq and sign-off's equiv and rtl); gatesim 24 of 24 with the patched testbench; 16 of 16 chains | EQUIVALENT to the patched RTL (make fix1-eco-eq and sign-off's equiv and rtl); gatesim 24 of 24 with the patched testbench; 16 of 16 chains |

## Revisions

Git tags do not come through to the landed branch, so the table names each revision's commit; the
tags are kept in the repository as well.

| Revision | Commit | Tag | What it is |
|---|---|---|---|---|
| RTL freeze | 9d0aba4 | rtl-freeze | the RTL of both revisions; nothing under rtl/ has changed since |
| base, 652 ps | 6f53dbf | base-652 | the layout that `make signoff-base` builds and signs off (run 13) |
| ECO round 1, 625 ps | c14533e | eco-round1 | `make eco` on the base's routed database (run 15); the ECO revision |
| release 1.0 | 1f1673b | v1.0 | both revisions signed off by one `make signoff` from a clean checkout, with the release bars (run 17) |
| compact, 625 ps | ea79256 | | the compact derivative's layout, signed off by `make signoff-compact` (run 21, run at ef9169d) |
| release 1.1 | 8c04d54 | v1.1 | all three configurations signed off by one `make signoff` from a clean checkout, with the release bars (run 23) |
| speed grade, 600 ps | 32faa7c | | `make compact600-eco`: rounds 1 and 2 on the compact's routed database (run 25), signed off with `--record` (run 26) |
| release 1.2 | ef1080f | v1.2 | the speed grade signed off by one `make release` from a clean checkout, with the release bars, and the three released layouts rebuilt equal to release 1.1's (run 27) |
| fixed tile, 600 ps | 08998d2 | | `make fix1-eco`: the reset-window fix as a functional ECO on the speed grade's round 2 (runs 28 and 29), signed off with `--record` (run 29, record 1da4b31) |
| release 1.3 | 1377832 | v1.3 | the fixed tile signed off by one `make release` from a clean checkout, with the release bars, and the four released layouts rebuilt equal to release 1.2's (run 30) |
| fixed tile, new layout, 600 ps | 8719596 | | the fold unit's schedule (run 33) and the fixed tile laid out anew in the compact's slot (runs 34 and 36), signed off with `--record` (run 36, record 6ee32c5) |

## Building and checking

`make check` is the test command. It runs the model's own tests, the sign-off command's function
checks (design, bench, coverage, mutants), the four-state simulation, and the whole flow: synthesis,
floorplan, placement, clock tree, global and detailed routing, the equivalence of the routed netlist
with the RTL, sign-off's early constraint and tap checks, and the project's own checks of the
floorplan, the routed layout, the SLVT share and the scan chains, and the failing cases of the views
and frozen-grid checks, each beside a case that it must fail. `.ci/run` installs what these need and
runs it. CI also runs the fixed tile's patched testbench on the patched RTL and the same testbench
on the frozen RTL, which must fail, the directed test of a START after a fabric reset alone, and the
fold unit's own test on the fixed tile's unit, on the released one and on a copy with sign-off's
surviving mutant 103, both of which must fail. CI took 89 minutes at the last landing. The ECO
rounds, the compact's layout, the speed grade and the fixed tile's layout run in `make signoff` and
`make release`, not in CI; CI sees only the failing cases of the compact's floorplan
check, the released-layout comparison and the abstract comparison. Stages are redone only when the
content of their inputs changes, and `build/` holds every result.

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner into `build/syn/` |
| `make place`, `make cts` | floorplan, power grid, scan, placement and clock tree into `build/pnr/` |
| `make groute`, `make route`, `make gds` | global and detailed routing, and the GDS |
| `make views` | the hand-off views in `build/views/`: GDS, LEF, Liberty at the slow, fast and typical corners, netlist, SPEF and SDC |
| `make eco`, `make eco-timing` | the timing ECO rounds at 625 ps on the base's routed database into `build/eco1/`, and the failing endpoints at 625 ps of the base (`build/eco0/`) and of each round |
| `make eco-gds`, `make eco-views`, `make eco-eq`, `make eco-checks` | the ECO revision's GDS, views (`build/views_eco/`), equivalence, and our own checks: routed layout, SLVT share, scan chains, and `check-frozen` (supply wires, vias, pins and macros against the base) |
| `make signoff` | every configuration, one after the other: `make signoff-revisions`, which is `make signoff-base` (everything to GDS and the views, the sign-off command, every check of our own) and then `make signoff-eco` (the rounds, their GDS and views, sign-off of the ECO configuration, and the ECO's own checks), then `make signoff-compacts`, which is `make signoff-compact`, `make signoff-compact600` and `make signoff-fix1`; `SIGNOFF_SIDE_BY_SIDE=1` runs the compacts beside the revisions, with their output in build/signoff/scutum_spgemm_compact.make.log, which needs more than 47 GB (run 32); `SIGNOFF_FLAGS=--release` makes it the release run, and `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, against which a release compares |
| `make bench`, `make xprop` | the testbench's runs, and the four-state run after reset |
| `make eq` | equivalence of the last netlist of the flow with the RTL |
| `make early` | the sign-off command's early checks on the placed layout |
| `make check-floorplan`, `make check-route`, `make check-vt`, `make check-scan` | the floorplan and scan targets on the placed layout, the routed layout against signoff/pending, the SLVT share, and the scan shift simulation through every chain; each has a `-fails` target that must see it fail, as do the views' own check (`check-views-fails`) and `check-frozen` |
| `make power-sources` | sign-off's supply feed points under the bumps, from the routed grid |
| `make compact600-TARGET` | any target above for the speed grade at 600 ps (`LAYOUT=compact600`): `make compact600-eco` runs its rounds on the compact's routed database into `build/compact600/` with the settings and fixes in `flow/scutum_spgemm_compact600/`, and `compact600-eco-timing`, `-eco-views`, `-eco-eq`, `-eco-checks` and `-check-abstract` (its LEF against the compact's) work as for the ECO revision; `make signoff-compact600` signs it off, and `make signoff` runs it after the compact |
| `make fix1-TARGET` | any target above for the fixed tile (`LAYOUT=compact600_fix1`): `make fix1-eco` applies the patches of `eco/fix1/` in order (rtl.patch and fold.patch; tb.patch and tb_fold.patch) to copies of `rtl/` and `tb/`, synthesizes and lays out the patched RTL with the compact's flow into `build/compact_fix1/` (`make compact_fix1-TARGET`), with every signal pin where the compact has it and a clock tree of its own settings (`flow/scutum_spgemm_compact600_fix1/cts_settings.tcl`), and runs the speed grade's rounds on it into `build/compact600_fix1/`, the first of which also brings each clock's mean arrival to the compact's and the second of which sizes the drivers of the scan_en and test_mode trees for slew; `-eco-views`, `-eco-eq`, `-check-abstract` (against the speed grade's LEF) and `-eco-own-checks` work as for the speed grade; `make signoff-fix1` signs it off, and `make signoff` runs it after the speed grade |
| `make check-window-fails`, `make check-fix1-function` | the patched testbench on the frozen RTL, which must fail every run on the reset-window checks, and sign-off's bench of the patched testbench on the patched RTL; both run in CI |
| `make check-fix1-start`, `make check-fix1-start-fails` | the directed test of a START in the first cycle after a fabric reset alone, on the patched RTL, and on a copy whose flag synchronizer resets to 1, which must fail; both run in CI; `make check-fix1-start-netlist` runs it on the fixed tile's routed netlist, once `make fix1-eco` has built it |
| `make check-fold-unit`, `make check-fold-unit-fails`, `make check-fold-unit-mutant` | the fold unit's own random test on the fixed tile's unit, on the released unit, which must fail because it holds the tree, and on a copy of the fixed tile's unit with sign-off's surviving mutant 103, which must fail too; all three run in CI |
| `make release` | the fixed tile built and signed off (`SIGNOFF_FLAGS=--release`), its own checks beside the sign-off, and beside them the base and ECO round 1 rebuilt, then the four tiles released up to release 1.2 compared with release 1.2's routed DEFs (`make check-released`, against runs/release_1_2_layouts.sha256) |
| `make compact-TARGET` | any target above for the compact derivative (`LAYOUT=compact`): its synthesis at 625 ps and layout in `build/compact/`, its views, its checks with its own floorplan targets, and `make compact-timing-652`, the routed compact timed at 652 ps; `make signoff-compact` signs it off, and `make signoff` runs it after the base and the ECO revision |

The project needs the `signoff` command (the sign-off), OpenROAD, Verilator, KLayout, Python 3 with
NumPy and pytest, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the synthesis,
place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also gives their versions and the step each one runs. Only SIGNOFF PASS from `signoff run
signoff/scutum_spgemm.toml` (the base), `signoff run signoff/scutum_spgemm_eco.toml` (the ECO
revision), `signoff run signoff/scutum_spgemm_compact.toml` (the compact), `signoff run
signoff/scutum_spgemm_compact600.toml` (the speed grade) and `signoff run
signoff/scutum_spgemm_compact600_fix1.toml` (the fixed tile) is a sign-off.

## Contents

| Path | Contents |
|---|---|
| `doc/spec.rst` | the specification: dataflow, pipeline, memories, clocks, modes, floorplan, budgets |
| `doc/interface.rst` | ports, stream formats, registers, errors, resets and what happens when requests meet |
| `doc/design_review.rst` | the plan's review findings, their fixes and the tests that cover them |
| `doc/integration.rst` | the hand-off note: what the die must provide around each copy, for each revision |
| `rtl/` | the SystemVerilog, one module per file; `scutum_spgemm` is the top; frozen as released |
| `eco/fix1/` | the fixed tile's RTL and testbench patches, which make applies to copies, its design file, the directed START test and the fold unit's own test with its vector generator |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking testbench, and the scan shift testbench of the netlist |
| `constraints/` | the SDC of each mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and view scripts; the compact's own floorplan, macro, pin and placement scripts and floorplan targets in `flow/scutum_spgemm_compact/`; the speed grade's round settings and fixes in `flow/scutum_spgemm_compact600/`; the fixed tile's clock tree settings, round fixes and the patch stage of release 1.3 in `flow/scutum_spgemm_compact600_fix1/` |
| `scripts/` | the GDS merge, the routed-layout gate, the Vt, floorplan, scan, views and frozen-grid checks, the abstract comparison, the ECO's path report, the functional ECO's cone finder, the configurations' merged settings, the feed points |
| `signoff/` | the sign-off configurations of the base, the ECO revision, the compact, the speed grade and the fixed tile, their shared settings, the locked limits and the supply feed points; a pending list when an item is open (none is now) |
| `runs/` | the runs table, a record of each run that decided something, runs/signoff.csv, the layout sums of releases 1.1 and 1.2, and the layout pictures |
| `tools/` | everything that names a specific tool |

## Open items

- Hold at FF is +1.9 ps in the base, at the operand banks' data inputs. The banks are clocked about
  33 ps after the loader's registers, and their typical-only view asks 50 ps of hold (run 12). The ECO
  round pads them; the base keeps its figure.
- DRC runs on 138 of the die's 690 windows, as the sign-off command samples them. Further draws
  ran on other windows, seeds 7 and 11 on the base and seed 7 on the ECO revision, all with 0 markers
  (runs 13 and 18), but the whole die has not been checked. Power and IR drop are estimates, since the
  memories have typical timing views only and their power is the specification's figure.
- The AHB-Lite transfer flag is cleared by fabric_rst_n itself, so that a transfer in the first cycle
  after the reset is captured. That crossing is listed as "other" with its reason and is not verified
  by structure. The release may be asynchronous to fabric_clk, and a flag that it leaves metastable is
  masked while ahb_hreadyout stays low, provided that the flag and the first flop of the reset
  synchronizer see the release within one fabric period, less the recovery and removal windows, of
  each other. The fixed tile's constraints bound both to 625 ps from the port
  (constraints/func_fixed.sdc); the released tiles rest on their routed delays, which no constraint
  holds to that.
- Four mutants of the default draw and four of the seed 7 draw survive and cannot show at the outputs
  (run 05). The issue-rate checks of the bench rest on the rates that the specification states, and
  the design passes the pair_rate case with 60 cycles to spare. The bench now has twelve runs, the
  most that sign-off takes.
- The pair generator never puts two k-steps into one block, so the review case R1 checks the result
  but cannot show the sorter hazard itself.
- The timing models carry the reset arcs to op_tready, res_tvalid and irq but not their bounds, which
  the top sets (doc/integration.rst).
- In the compact, DRC ran on 128 of its 638 windows in each sign-off, and on three further draws
  (seeds 7, 11 and 13, 0 markers each); by the windows' positions the four draws together cover 313
  of the 638 windows, so the whole die has not been checked (run 23). The register block stands in the
  south operand channels rather than in the east column that the plan gave it (run 20).
- In the speed grade, DRC ran on sign-off's default draw of windows only (runs 26 and 27). Its inputs
  into the operand loader are its closest paths in sign-off (+7.3 ps at SS), which counts the input
  budget from a register clocked about 5 ps later than the flow's timer takes (run 25).
- The release run of 1.3 ran `make release`: the fixed tile's sign-off and own checks, and the four
  released layouts rebuilt to their routed DEFs, not their sign-offs. It took 52 minutes and left
  18.5 GB of 47 GB available at its lowest (run 30). A whole `make signoff` of all five configurations
  with the release bars followed (run 32). With two sign-offs side by side, as make signoff then ran
  them, the machine ran out of memory twice and the base's and the speed grade's sign-offs were
  killed. The base passed when run again alone, the ECO revision and the compact passed, and the fixed
  tile passed (30 checks, record 18 of 18). The speed grade's sign-off was not run again, and stands as run 27. Make signoff
  now runs one sign-off at a time (about four hours for all five), which has not been run whole.
- In release 1.3's fixed tile, DRC ran on sign-off's default draw of windows only (runs 29 and 30).
- The fixed tile of this revision is signed off with --record (run 36) but has had no release run
  from a clean checkout, and its layout was built in the working tree, not rebuilt from nothing. Its
  DRC ran on sign-off's default draw of windows only. Its fabric_clk mean arrival at SS is 1.8 ps
  under the compact's, against the goal's 2 ps, and no buffer in front of the root brings both SS and
  FF closer, since the new trees scale between corners a little differently (run 36).
- Sign-off's timing audit of the fixed tile, whose SDC adds the release bound of
  constraints/func_fixed.sdc, took about 47 minutes, and sign-off's last check ended 80 minutes
  after its start (run 36), against 41 minutes for release 1.3's fixed tile (run 30). The cause has
  not been looked into.
- Sign-off's mutant 103 in the fold unit survives the testbench, whose merge-rate jobs never make a
  final add wait a cycle. The fold unit's own test kills it (make check-fold-unit-mutant), but no job
  of the bench does yet (run 36).
- The specification's bound on a pass's cycles (section Merge rate) is worked out from the leaf
  prefetch and the merge tree, not proved. The bench holds its merge-rate jobs to their reads plus 25
  cycles a pass, which their few runs allow, and none of its jobs checks the two cycles a run.
- The merge-rate jobs of the patched testbench run at E = 6 only, since the bench fixes E and must not
  override parameters; the schedule's search and the fold unit's own test do not depend on E. The
  jobs are in the limits run, since the bench already has the twelve runs that sign-off takes
  (run 33).
- The released test of a fabric reset alone makes no START in the first cycle after it. Our directed
  test makes that START in both modes on the patched RTL (make check-fix1-start, in CI) and on
  release 1.3's fixed tile's routed netlist (make check-fix1-start-netlist, run by hand on the release
  run's netlist), but it is not part of sign-off's bench (run 31).
- Release 1.1's run took about 4 hours 10 minutes with two sign-offs side by side at
  `SIGNOFF_JOBS=7`, and left 2.3 GB of 47 GB free at its lowest (run 23). Run 32 ran out of memory
  in the same order, so make signoff now runs one sign-off at a time unless SIGNOFF_SIDE_BY_SIDE=1.

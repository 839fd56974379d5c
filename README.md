# Scutum-SPGEMM

Scutum-SPGEMM is the outer-product sparse matrix-multiply (SpGEMM) engine of a data-center
sparse-tensor accelerator, one of 64 on the die. Each copy computes one output tile of C = A x B:
A arrives as compressed columns and B as compressed rows (BF16 values, 12-bit indices) on a 256-bit
AXI4-Stream, eight multiplier lanes form exact FP32 products, a bitonic sorter and a band
distributor hand them to six merge engines, and each engine merges its row band's runs with an FP32
adder in a fixed order. The tile leaves on a 512-bit AXI4-Stream, and AHB-Lite registers start jobs
and report them. The block is built flat in ASAP7 with 36 SRAM macros, closed at 652 ps on the core
clock, and then taken to 625 ps by timing ECO on the routed database.

![Routed layout](runs/layout_routed.png)

The base revision at 652 ps passes sign-off's whole run: SIGNOFF PASS on the routed layout of commit
9d0aba4, the RTL freeze (runs/11_whole_signoff.rst), with no pending item. The project's own checks
(scan shift simulation, routed-layout gate, SLVT share, floorplan and scan targets, four-state run,
equivalence) pass on the same layout. `make signoff` has not yet been run as one command from a clean
checkout; its parts were run one by one. The ECO revision at 625 ps is not started, so the block is
not handed over yet.

## Targets and results

Figures are from sign-off's whole run on the routed layout of commit 9d0aba4 (the RTL freeze,
runs/11_whole_signoff.rst), unless another run is named.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| core clock period, func | 652 ps | met: worst setup +18.7 ps at SS, +113.6 at TT, +163.0 at FF (all clocks); flow's timer by clock at SS: core_clk +19.7, fabric_clk +198.1 | run 11, 9d0aba4 |
| hold, func | slack >= 0 at SS and FF | worst +23.0 ps at SS, +12.6 at TT, +2.8 at FF; flow's timer at FF: core_clk +4.3, fabric_clk +8.6 | run 11, 9d0aba4 |
| scan shift mode, 5 ns | setup and hold >= 0 | setup +2134.0 ps at SS, hold +2.8 ps at FF | run 11, 9d0aba4 |
| clock tree | slew at most 60 ps at TT; port registers within 5% or 30 ps of the mean | slew 31.6 ps, skew 20.3 ps, port skew 7.4 ps, latency 346 ps (core_clk at SS); clocks check passes | run 11, 9d0aba4 |
| router violations, DRC, LVS | none | 0 router violations; DRC 0 markers in rules that stock blocks pass (sampled on 138 of 690 windows; 168,184 markers in the 15 rules that stock blocks break); LVS passes | run 11, 9d0aba4 |
| static IR drop | 2.5% per rail | 0.94% (6.6 mV), fed at 210 VDD and 200 VSS points under the bumps | run 11, 9d0aba4 |
| power (estimate: typical-only memory views) | macros 24 x 4 + 12 x 2 = 120 mW | 190.5 mW at TT on the workload, of which macros 120.6, clock 29.9, leakage 0.21 | run 11, 9d0aba4 |
| SLVT share | at most 35%, base at or under about 25% | 11.4% of 99,815 routed cells (make check-vt) | run 10, 9d0aba4 |
| utilization, outline | 58%, 4:3, fixed at RTL freeze | 58% of the scan-inserted netlist in a die of 299.16 x 224.37 um (67,122.5 um2); 60.4% routed | runs 10 and 11, 9d0aba4 |
| merge rate, sustained workload | at least 5.4 triples per pass cycle | 5.54 | run 11, 9d0aba4 |
| synthesized cells | about 80,000 planned, ceiling 160,000 | 87,728 (27,555 flip-flops), 99,815 placed with scan, tree and repair | run 11, 9d0aba4 |
| macros | 36 | 36 (12 fakeram7_256x32, 24 fakeram_256x64) |  |
| coverage | 90% of lines and branches | 99.6% of lines, 99.1% of branches | run 11, 9d0aba4 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | run 11, 9d0aba4 |
| equivalence, gate-level simulation, scan chains | proved; bench passes on both netlists; every chain shifts | routed netlist EQUIVALENT to the RTL; gatesim 22 of 22; 16 of 16 chains pass the shift simulation | run 11 and CI, 9d0aba4 |

## Building and checking

`make check` is the test command. It runs the model's own tests, the sign-off command's function
checks (design, bench, coverage, mutants), the four-state simulation, and the whole flow: synthesis,
floorplan, placement, clock tree, global and detailed routing, the equivalence of the routed netlist
with the RTL, sign-off's early constraint and tap checks, and the project's own checks of the
floorplan, the routed layout, the SLVT share and the scan chains, each beside a case that it must
fail. `.ci/run` installs what these need and runs it. Stages are redone only when the content of
their inputs changes, and `build/` holds every result.

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner into `build/syn/` |
| `make place`, `make cts` | floorplan, power grid, scan, placement and clock tree into `build/pnr/` |
| `make groute`, `make route`, `make gds` | global and detailed routing, and the GDS |
| `make views` | the hand-off views in `build/views/`: GDS, LEF, Liberty at the slow, fast and typical corners, netlist, SPEF and SDC |
| `make signoff` | everything to GDS and the views, then the sign-off command and every check of our own |
| `make bench`, `make xprop` | the testbench's runs, and the four-state run after reset |
| `make eq` | equivalence of the last netlist of the flow with the RTL |
| `make early` | the sign-off command's early checks on the placed layout |
| `make check-floorplan`, `make check-route`, `make check-vt`, `make check-scan` | the floorplan and scan targets on the placed layout, the routed layout against signoff/pending, the SLVT share, and the scan shift simulation through every chain; each has a `-fails` target that must see it fail |
| `make power-sources` | sign-off's supply feed points under the bumps, from the routed grid |

The project needs the `signoff` command (the sign-off), OpenROAD, Verilator, KLayout, Python 3 with
NumPy and pytest, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the synthesis,
place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also gives their versions and the step each one runs. Only SIGNOFF PASS from `signoff run
signoff/scutum_spgemm.toml` is a sign-off.

## Contents

| Path | Contents |
|---|---|
| `doc/spec.rst` | the specification: dataflow, pipeline, memories, clocks, modes, floorplan, budgets |
| `doc/interface.rst` | ports, stream formats, registers, errors, resets and what happens when requests meet |
| `doc/design_review.rst` | the plan's review findings, their fixes and the tests that cover them |
| `doc/integration.rst` | what the die must provide around each copy |
| `rtl/` | the SystemVerilog, one module per file; `scutum_spgemm` is the top |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking testbench, and the scan shift testbench of the netlist |
| `constraints/` | the SDC of each mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and view scripts |
| `scripts/` | the GDS merge, the routed-layout gate, the Vt, floorplan and scan checks, the feed points |
| `signoff/` | the sign-off configuration, the locked limits and the supply feed points; a pending list when an item is open (none is now) |
| `runs/` | the runs table, a record of each run that decided something, runs/signoff.csv, and the layout pictures |
| `tools/` | everything that names a specific tool |

## Open items

- The ECO revision at 625 ps is not started. At 625 ps the base's worst setup path would miss by
  about 8 ps at SS, and hold at FF has only a few ps to spare at the operand banks' data inputs,
  whose 50 ps hold requirement sets it.
- `make signoff` has not been run as one command from a clean checkout. CI rebuilds the layout from a
  clean checkout to detailed routing; the whole sign-off run and the views were made on that same
  layout in the working build.
- DRC runs on 138 of the die's 690 windows, as the sign-off command samples them. Power and IR drop
  are estimates, since the memories have typical timing views only and their power is the
  specification's figure.
- The kit's FF RVT library of the simple cells is internally another release, whose XOR2 and XNOR2 arcs
  do not match the SS cells, so the timer skips them at FF and hold through those cells is not timed
  there (runs/04_placement_and_clock_tree.rst).
- The AHB-Lite transfer flag is cleared by fabric_rst_n itself, so that a transfer in the first cycle
  after the reset is captured. That crossing is listed as "other" with its reason and is not verified
  by structure; its release is timed against the port.
- Four mutants survive and cannot show at the outputs (runs/05_mutants.rst). The issue-rate checks of
  the bench rest on the rates that the specification states, and the design passes the pair_rate
  case with 60 cycles to spare.
- The pair generator never puts two k-steps into one block, so the review case R1 checks the result
  but cannot show the sorter hazard itself.
- The timing views drop exceptions with -to (the reset bounds to op_tready, res_tvalid and irq), and
  their M8 supply pins exist in the LEF only. The scan shift simulation cannot see a swap of two
  stages that are a multiple of four apart.

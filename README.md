# Scutum-SPGEMM

Scutum-SPGEMM is the outer-product sparse matrix-multiply (SpGEMM) engine of a data-center
sparse-tensor accelerator, one of 64 on the die. Each copy computes one output tile of C = A x B:
A arrives as compressed columns and B as compressed rows (BF16 values, 12-bit indices) on a 256-bit
AXI4-Stream, eight multiplier lanes form exact FP32 products, a bitonic sorter and a band
distributor hand them to six merge engines, and each engine merges its row band's runs with an FP32
adder in a fixed order. The tile leaves on a 512-bit AXI4-Stream, and AHB-Lite registers start jobs
and report them. The block is built flat in ASAP7 with 36 SRAM macros, closed at 652 ps on the core
clock, and then taken to 625 ps by timing ECO on the routed database.

![Placed layout](runs/layout_placed.png)

The block is **not signed off**. The flow routes it with no router violation and the routed
netlist is proved equal to the RTL, but the whole sign-off run has not been made yet. Open items are
listed below.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| core clock, setup at SS | 652 ps | +17.1 ps routed (flow's timer; -51.0 ps on one endpoint after placement, +11.7 ps after the clock tree) | runs 07, 4b6c224 |
| fabric clock, setup at SS | 1.25 ns | +163.8 ps after the clock tree | runs 07, 4b6c224 |
| hold at SS and FF | slack >= 0 | +2.2 ps at FF routed (flow's timer) | runs 07, 4b6c224 |
| router violations, antennas | none | 0, 0 | runs 07, 4b6c224 |
| equivalence, routed netlist against the RTL | proved | EQUIVALENT | runs 07, 4b6c224 |
| merge rate, sustained workload | at least 5.4 triples per pass cycle | 5.54 | bench run test=workload, 4b6c224 |
| synthesized cells | about 80,000 planned, ceiling 160,000 | 87,147 (27,555 flip-flops) | runs 07, 4b6c224 |
| macros | 36 | 36 (12 fakeram7_256x32, 24 fakeram_256x64) | |
| SLVT share | at most 35%, base at or under about 25% | 6.9% synthesized, 8.7% routed | runs 07, 4b6c224 |
| utilization, outline | 58%, 4:3 | 59.4% placed in a 298.08 x 223.56 um die sized to 58% (outline not frozen yet) | runs 07, 4b6c224 |
| static IR drop | 2.5% per rail | not measured yet | |
| DRC, LVS | clean | not run yet | |
| line and branch coverage | 90% | 99.8% of lines, 99.4% of branches | sign-off coverage check, 3956eb9 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | runs 05, 812ba51; passes again at 4b6c224 |

## Building and checking

`make check` is the test command: the model's own tests, the sign-off command's function checks
(design, bench, coverage, mutants), the four-state simulation, synthesis, floorplan and placement,
the floorplan and scan check (and its failing case), the clock tree and routing with equivalence of
the routed netlist with the RTL, and sign-off's early constraint and tap checks. `.ci/run` installs what these need and runs it.
Stages are redone only when the content of their inputs changes; `build/` holds every result.

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner into `build/syn/` |
| `make place`, `make cts` | floorplan, power grid, scan, placement and clock tree into `build/pnr/` |
| `make groute`, `make route`, `make gds` | global and detailed routing, and the GDS |
| `make bench`, `make xprop` | the testbench's runs, and the four-state run after reset |
| `make eq` | equivalence of the last netlist of the flow with the RTL |
| `make early` | the sign-off command's early checks on the placed layout |
| `make check-floorplan` | the floorplan and scan targets on the placed layout |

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
| `tb/` | the self-checking testbench |
| `constraints/` | the SDC of each mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing scripts |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the runs table, a record of each run that decided something, and the layout picture |
| `tools/` | everything that names a specific tool |

## Open items

- The whole sign-off run (timing with extracted parasitics at every corner, clocks, power, IR drop,
  DRC, LVS, crossings, structure, gate-level simulation) and the pending list that comes from it are
  the next work. The slack figures above are from the flow's own timer. The power sources (bumps) are
  not yet entered in the sign-off configuration, and the Liberty, LEF, SPEF and SDC hand-off views are
  not built yet.
- Global routing still leaves 20 tracks of horizontal overflow, which detailed routing resolves.
- The outline follows the netlist until RTL freeze; it is then fixed from the scan-inserted netlist.
- The scan shift simulation through every chain is not written yet.
- Hold at FF after routing has only 2.2 ps of margin in the flow's timer.
- The kit's FF RVT library of the simple cells is internally another release, whose XOR2 and XNOR2 arcs
  do not match the SS cells, so the timer skips them at FF and hold through those cells is not timed
  there (runs/04_placement_and_clock_tree.rst).
- One mutant survives (the pair walk's b_credit reset value, which only slows issue), and four cannot
  show at the outputs (runs/05_mutants.rst). The mutant check passes exactly at its bar.
- The pair generator never puts two k-steps into one block, so the review case R1 checks the result
  but cannot show the sorter hazard itself.
- The ECO revision at 625 ps is not started.

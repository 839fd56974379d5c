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

The block is **not signed off**. This revision reaches placement; clock trees, routing and the full
sign-off run are the next work. Open items are listed below.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| core clock, setup at SS (placed, before the clock tree) | 652 ps, slack >= 0 at sign-off; placement within -33 ps | @PLACE_CORE@ | @PLACE_RUN@ |
| fabric clock, setup at SS (placed) | 1.25 ns | @PLACE_FABRIC@ | @PLACE_RUN@ |
| hold at SS and FF | slack >= 0 | not yet measured (no clock tree) | |
| merge rate, sustained workload | >= 5.4 triples per pass cycle | @MERGE_RATE@ | @BENCH_RUN@ |
| synthesized cells | about 80,000 planned, ceiling 160,000 | @CELLS@ | @SYNTH_RUN@ |
| macros | 36 | 36 (12 x fakeram7_256x32, 24 x fakeram_256x64) | |
| SLVT share | at most 35% (base aims at 25%) | @SLVT@ of synthesized cells | @SYNTH_RUN@ |
| utilization | 58%, 4:3 outline | @UTIL@ | @PLACE_RUN@ |
| static IR drop | 2.5% per rail | not yet measured | |
| DRC, LVS, antennas | clean | not yet run | |
| line and branch coverage | 90% | @COVERAGE@ | @BENCH_RUN@ |
| mutants | 26 of 30, 14 of 20 in control | @MUTANTS@ | @BENCH_RUN@ |

## Building and checking

`make check` is the test command: the model's own tests, the sign-off command's function checks
(design, bench, coverage, mutants), the four-state simulation, synthesis, floorplan and placement,
the floorplan and scan check (and its failing case), equivalence of the placed netlist with the RTL,
and sign-off's early constraint and tap checks. `.ci/run` installs what these need and runs it.
Stages are redone only when the content of their inputs changes; `build/` holds every result.

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner into `build/syn/` |
| `make place` | floorplan, power grid, scan, placement into `build/pnr/` |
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
| `flow/` | floorplan, power grid, scan and placement scripts |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the runs table, a record of each run that decided something, and the layout picture |
| `tools/` | everything that names a specific tool |

## Open items

@OPEN@

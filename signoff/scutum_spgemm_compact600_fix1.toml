# Scutum-SPGEMM, fixed tile: the speed grade's routed database after the reset-window fix, core clock at
# 600 ps

include = [
  "signoff/scutum_spgemm_compact600_fix1.limits.toml",
  "signoff/scutum_spgemm_compact.bumps.toml",
  "signoff/scutum_spgemm.common.toml",
]
# The patched copies of the RTL and the testbench, which make writes from eco/fix1
design = "eco/fix1/design.json"

[files]
synth = "build/compact600_fix1/syn/scutum_spgemm.v"
def = "build/compact600_fix1/patch/5_route.def"
gds = "build/compact600_fix1/patch/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "600" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The workload runs the core clock at the fixed tile's period
[power]
workload = "test=workload +period_ns=0.600"

# Frozen since the speed grade's routed layout (round 2), so that the fixed tile takes its slot. The
# logic is not kept, since the function changes: the changed registers are named in the run record and
# the equivalence checks prove the rest. The start is the DEF, since the database has a newer schema
# than sign-off's reader.
[frozen]
start = "build/compact600/eco2/5_route.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "functional ECO on the routed speed grade: macros, pins, power grid, clock tree and outline stay as signed off"

# The fixed tile's own targets: the period, and cells added, removed or moved at most 1% of the speed
# grade's 101,066 placed cells
[[goal]]
figure = "period_core_clk_ns"
max = 0.600

[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_moved"
max = 1010

# A die balances its tree to the compact's insertion delay, so the mean arrivals of both clocks stay
# within 2 ps of the compact's (run 21: core_clk 332.6, 249.8 and 204.2 ps,
# fabric_clk 189.1, 137.7 and 108.8 ps at SS, TT and FF) at every corner
[[goal]]
figure = "clock_arrival_core_clk_func_SS_ns"
min = 0.33058
max = 0.33458

[[goal]]
figure = "clock_arrival_core_clk_func_TT_ns"
min = 0.24779
max = 0.25179

[[goal]]
figure = "clock_arrival_core_clk_func_FF_ns"
min = 0.20215
max = 0.20615

[[goal]]
figure = "clock_arrival_fabric_clk_func_SS_ns"
min = 0.18712
max = 0.19112

[[goal]]
figure = "clock_arrival_fabric_clk_func_TT_ns"
min = 0.13572
max = 0.13972

[[goal]]
figure = "clock_arrival_fabric_clk_func_FF_ns"
min = 0.10682
max = 0.11082

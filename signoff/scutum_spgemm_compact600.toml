# Scutum-SPGEMM, speed grade: the compact's routed database after the timing ECO, core clock at 600 ps

include = [
  "signoff/scutum_spgemm_compact600.limits.toml",
  "signoff/scutum_spgemm_compact.bumps.toml",
  "signoff/scutum_spgemm.common.toml",
]
design = "design.json"

# The last round of the ECO; -D round=N judges another
[vars]
round = "2"

[files]
synth = "build/compact/syn/scutum_spgemm.v"
def = "build/compact600/eco$round/5_route.def"
gds = "build/compact600/eco$round/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "600" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The workload runs the core clock at the speed grade's period
[power]
workload = "test=workload +period_ns=0.600"

# Frozen since the compact's routed layout, so that the speed grade takes the compact's slot: only sizes,
# threshold voltages, buffers, cloned gates, swapped pins and moved data cells may differ, and the top
# supply layers are the compact's. The start is the compact's DEF, since its database has a newer
# schema than sign-off's reader.
[frozen]
start = "build/compact/pnr/5_route.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "timing ECO on the routed compact: RTL, logic, macros, pins, power grid, clock tree and outline stay as signed off"

# The speed grade's own targets: the new core period, and cells added or moved under 4% of the compact's
# 100,650 standard cells (sign-off's placed cells of the compact), which is exactly 4,026
[[goal]]
figure = "period_core_clk_ns"
max = 0.600

[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_moved"
max = 4025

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

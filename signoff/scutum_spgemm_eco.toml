# Scutum-SPGEMM, ECO revision: the base's routed database after the timing ECO, core clock at 625 ps

include = [
  "signoff/scutum_spgemm.limits.toml",
  "signoff/scutum_spgemm.bumps.toml",
  "signoff/scutum_spgemm.common.toml",
]
design = "design.json"

# The last round of the ECO; -D round=N judges another
[vars]
round = "1"

[files]
synth = "build/syn/scutum_spgemm.v"
def = "build/eco$round/5_route.def"
gds = "build/eco$round/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "625" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The workload runs the core clock at the revision's period
[power]
workload = "test=workload +period_ns=0.625"

# Frozen since the base's routed layout: only sizes, threshold voltages, buffers, cloned gates and
# swapped pins may differ, and the top supply layers are the base's. The start is the base's DEF, since
# its database has a newer schema than sign-off's reader.
[frozen]
start = "build/pnr/5_route.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "timing ECO on the routed base: RTL, logic, macros, pins, power grid, clock tree and outline stay as signed off"

# The ECO's own targets: the new core period, and cells added or moved under 4% of the base's
# 99,822 standard cells (sign-off's placed cells of the base)
[[goal]]
figure = "period_core_clk_ns"
max = 0.625

[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_moved"
max = 3992

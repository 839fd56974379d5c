# Scutum-SPGEMM, fixed tile: the patched RTL laid out by the compact's flow, with the speed grade's
# rounds at 600 ps on it

include = [
  "signoff/scutum_spgemm_compact600_fix1.limits.toml",
  "signoff/scutum_spgemm_compact.bumps.toml",
  "signoff/scutum_spgemm.common.toml",
]
# The patched copies of the RTL and the testbench, which make writes from eco/fix1
design = "eco/fix1/design.json"

# The last round; -D round=N judges another
[vars]
round = "2"

[files]
synth = "build/compact_fix1/syn/scutum_spgemm.v"
def = "build/compact600_fix1/eco$round/5_route.def"
gds = "build/compact600_fix1/eco$round/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_fixed.sdc"]
vars = { CORE_PERIOD = "600" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The workload runs the core clock at the fixed tile's period
[power]
workload = "test=workload +period_ns=0.600"

# The fixed tile takes the speed grade's slot, so its ports, pins, outline and top supply layers are
# held to the speed grade's routed layout (round 2). The clock tree and the logic are new, since the
# layout is. The start is the DEF, since the database has a newer schema than sign-off's reader.
[frozen]
start = "build/compact600/eco2/5_route.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "new layout of the patched RTL in the speed grade's slot: ports, pins, pin order, outline and the M8 and M9 grid stay as signed off, while the clock tree and logic are new"

# The fixed tile's own target is the period. It has no goal on changed cells, since it is a new layout
# and not a change to the speed grade's database.
[[goal]]
figure = "period_core_clk_ns"
max = 0.600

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

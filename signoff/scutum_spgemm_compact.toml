# Scutum-SPGEMM, compact derivative: the frozen RTL synthesized and laid out at 625 ps in a smaller outline

include = [
  "signoff/scutum_spgemm_compact.limits.toml",
  "signoff/scutum_spgemm_compact.bumps.toml",
  "signoff/scutum_spgemm.common.toml",
]
design = "design.json"

[files]
synth = "build/compact/syn/scutum_spgemm.v"
def = "build/compact/pnr/5_route.def"
gds = "build/compact/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "625" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The workload runs the core clock at the compact's period
[power]
workload = "test=workload +period_ns=0.625"

# Scutum-SPGEMM, base revision: the core clock at 652 ps

include = [
  "signoff/scutum_spgemm.limits.toml",
  "signoff/scutum_spgemm.bumps.toml",
  "signoff/scutum_spgemm.common.toml",
]
design = "design.json"

[files]
synth = "build/syn/scutum_spgemm.v"
def = "build/pnr/5_route.def"
gds = "build/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]


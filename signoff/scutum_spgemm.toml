include = "signoff/scutum_spgemm.limits.toml"
design = "design.json"
patience = 4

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

# Memories: timing from the kit, power tables removed so that sign-off adds the specification's figures
[[macro]]
name = "fakeram7_256x32"
lib = { slow = "build/kit/fakeram7_256x32.lib", typical = "build/kit/fakeram7_256x32.lib", fast = "build/kit/fakeram7_256x32.lib" }

[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/kit/fakeram_256x64.lib", typical = "build/kit/fakeram_256x64.lib", fast = "build/kit/fakeram_256x64.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout, after synthesis"

# Functional ports keep their budgets in shift mode, so that nothing is left unconstrained there
[[timing.port]]
name = "op_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 0.625]

# Scan ports in functional mode, once the chains are stitched
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

include = ["signoff/rfi_engine.limits.toml", "signoff/rfi_engine_common.toml"]

# The flow's build folder; make signoff passes its own
[vars]
layout = "build/flow"

[files]
synth = "$layout/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

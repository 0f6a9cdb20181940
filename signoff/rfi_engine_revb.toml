include = ["signoff/rfi_engine_revb.limits.toml", "signoff/rfi_engine_common.toml"]

# The revision B database; -D layout=build/flow judges revision A's database against revision B's limits
[vars]
layout = "build/revb"

[files]
synth = "build/flow/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { REVISION = "B" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { REVISION = "B" }

[frozen]
start = "build/flow/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "revision B makes no functional change and keeps the clock tree, pins and outline; it resizes in place, adds hold and slew buffers and moves cells only to legalize them"

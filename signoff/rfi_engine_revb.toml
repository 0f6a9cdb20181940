include = ["signoff/rfi_engine_revb.limits.toml", "signoff/rfi_engine_common.toml"]
name = "rfi_engine_revb$stage"

# The revision B database and revision A's build folder. With -D layout=build/flow -D stage=_before,
# revision A's database is judged against revision B's limits under a name of its own, so that its
# pending rows and records stay apart from revision B's.
[vars]
layout = "build/revb"
revision_a = "build/flow"
stage = ""

[files]
synth = "$revision_a/synth.v"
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
start = "$revision_a/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "revision B makes no functional change and keeps the clock tree, pins and outline; it resizes in place, adds hold and slew buffers and moves cells only to legalize them"

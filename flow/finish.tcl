# Fill and final database

source flow/load.tcl
source flow/corners.tcl
source flow/sdc_guard.tcl
source flow/check_supply.tcl
# Revision B's chain gives the database of its last transition repair (flow/eco_fix.tcl) in FINISH_DB
read_db [expr {[info exists ::env(FINISH_DB)] ? $::env(FINISH_DB) : "$build/eco_rules.odb"}]
read_corners

# Fill the rows with plain fillers. Decap cells carry Metal1 that breaks spacing to wires already routed.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
if {[check_supply placed] > 0} {
  error "finish: supply problems"
}

# Save the final database and netlist
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Fill and final database

source flow/load.tcl
source flow/corners.tcl
source flow/sdc_guard.tcl
source flow/check_supply.tcl
read_db $build/route.odb
read_corners

# Fill the rows with plain fillers. Decap cells carry Metal1 that breaks spacing to wires already routed.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
if {[check_supply placed] > 0} {
  error "finish: supply problems"
}

# Save before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Read the constraints ahead of extraction, because a load set after it is timed wrongly
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# Extract with the flow's rules for this kit and report both corners
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
report_clock_tree final
report_corners final
report_size final

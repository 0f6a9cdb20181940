# Final timing and size report

source flow/load.tcl
source flow/corners.tcl
source flow/sdc_guard.tcl
source flow/routing.tcl
read_db $build/final.odb
read_corners
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
read_extracted $build/final.spef
report_clock_tree final
report_corners final
report_size final

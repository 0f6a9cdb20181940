# Global route

source flow/load.tcl
source flow/corners.tcl
source flow/sdc_guard.tcl
source flow/routing.tcl
source flow/repair.tcl
read_db $build/cts.odb
read_corners
set_parasitics {slow fast}
set ::clock_tree_built 1
read_flow_constraints
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

# Buffer the scan enable before routing, because its 10,268 loads on one net overran the router's
# edge usage during repair after routing (GRT-0228). It is free here, so repair_design sees it.
estimate_parasitics -placement
repair_design
detailed_placement

# Reserve part of each layer
set_layer_adjustments

# Route, and keep a failed result for the congestion map
if {[catch {global_route -congestion_report_file $reports/grt_congestion.rpt -verbose} message]} {
  write_db $build/grt_failed.odb
  error "grt: $message"
}
estimate_parasitics -global_routing
report_corners grt_routed

# Repair what the routed wires changed inside an incremental route, so that the repaired nets are routed again
# Repair setup with 0.2 ns in hand, because extracted long nets carried 1.2 to 1.5 times the estimated
# capacitance in run r1 and its worst paths lost about 1 ns from global route to sign-off
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -verbose
remove_rebuffer_chains 4 -setup_margin 0.2 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt

# Put diodes on nets over the antenna ratio, with 30% margin, while rerouting is cheap
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $reports/grt_antennas.txt

# Report
estimate_parasitics -global_routing
report_clock_tree grt
report_corners grt
report_size grt
write_db $build/grt.odb

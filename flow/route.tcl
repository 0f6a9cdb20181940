# Detailed route

source flow/load.tcl
source flow/corners.tcl
read_db $build/grt.odb
read_corners
set_parasitics {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
if {![grt::have_routes]} {
  error "route: grt.odb holds no global routes"
}

# Route within the layers that set_routing_layers gave
set route_options [list -verbose 1]
detailed_route -output_drc $reports/route_drc.rpt {*}$route_options

# Repair antennas that detailed routing left, and route the touched nets again
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $reports/route_drc.rpt {*}$route_options
}
check_antennas -report_file $reports/route_antennas.txt
if {![design_is_routed]} {
  error "route: some nets are not routed"
}

# Count the router's remaining violations
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set violations [llength [regexp -all -inline -line {^violation type:} [exec cat $reports/route_drc.rpt]]]
}
puts "route: $violations router violations"
report_size route
write_db $build/route.odb

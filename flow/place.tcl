# Placement

source flow/load.tcl
read_db $build/pdn.odb
read_libs
set_parasitics
source flow/sdc_guard.tcl
source flow/check_supply.tcl
read_constraints {constraints/func.sdc}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Put every tie cell next to its load
repair_tie_fanout -separation 4 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 4 [lindex $tie_low 0]/[lindex $tie_low 1]

# Global placement, inflating cells where the router's estimate is crowded.
# Without it the west strip and the lane channels' mouths were full: at global route in run b4 a net of
# 290 um from the strip into lane 2's channel took about 2,700 um of guides, and an ingress clock-gate
# enable entered the channel from its east mouth, 700 um round.
global_placement -density $place_density -timing_driven -routability_driven

# Stitch the scan chains along the placement, then check that every endpoint is constrained
source flow/stitch.tcl
stitch_scan_chains [expr {$scan_chains - 1}]
check_constraints

# Repair slew, capacitance, fanout and long wires
estimate_parasitics -placement
repair_design
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check every supply pin against the grid
if {[check_supply placed] > 0} {
  error "place: supply problems"
}

# Report timing at the slow corner
estimate_parasitics -placement
set handle [open $reports/place_timing.txt w]
puts $handle "worst slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
puts $handle "total negative slack [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"
puts $handle "failing endpoints [sta::endpoint_violation_count max]"
puts $handle ""
puts $handle "slack     levels  startpoint -> endpoint"
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  set levels [expr {[llength [get_property $path points]] / 2 - 1}]
  puts $handle [format "%8.3f  %6d  %s -> %s" [get_property $path slack] $levels \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Count failing endpoints by unit
puts $handle ""
puts $handle "failing endpoints by unit (worst slack, count)"
array set unit_count {}
array set unit_worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set parts [split [get_full_name [get_property $path endpoint]] /]
  set unit [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] /]
  set slack [get_property $path slack]
  if {![info exists unit_count($unit)]} {
    set unit_count($unit) 0
    set unit_worst($unit) $slack
  }
  incr unit_count($unit)
  set unit_worst($unit) [expr {min($unit_worst($unit), $slack)}]
}
foreach unit [lsort [array names unit_count]] {
  puts $handle [format "  %-28s %8.3f %6d" $unit $unit_worst($unit) $unit_count($unit)]
}
close $handle
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/place_paths.txt
report_design_area
report_worst_slack -max
report_tns

# Record size and utilization
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cells 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set handle [open $reports/place_size.txt w]
puts $handle "die [format %.2f [expr {[$die dx] / double($dbu)}]] x [format %.2f [expr {[$die dy] / double($dbu)}]] um"
puts $handle "standard cells $cells, [format %.0f $cell_area] um2"
puts $handle "macros [format %.0f $macro_area] um2"
puts $handle "utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]%"
close $handle
puts [exec cat $reports/place_size.txt]
puts [exec head -3 $reports/place_timing.txt]

write_db $build/place.odb
write_def $build/place.def

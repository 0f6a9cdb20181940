# Timing ECO on the routed database

source flow/load.tcl
source flow/corners.tcl
source flow/sdc_guard.tcl
source flow/eco_routing.tcl
read_db $build/route.odb
read_corners
set_parasitics {slow fast}
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Drop the routed database's guides, so that the repairs estimate the nets that they change from placement.
# With the guides loaded, repairs stopped in the global router (RSZ-0074, GRT-0703, a crash in addDirtyNet),
# because the guides no longer match the nets that antenna repair changed. The nets that the repairs leave
# as they were get their guides back before detailed routing.
set guides [save_guides]
foreach net [[ord::get_db_block] getNets] {
  $net clearGuides
}
estimate_parasitics -placement
read_extracted $build/route.spef
report_corners eco_before
set block [ord::get_db_block]

# Keep the database as it is when both corners meet timing and the design rules
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts "eco: $slew_violations slew and $cap_violations capacitance violations"
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && $slew_violations == 0 && $cap_violations == 0} {
  puts "eco: both corners meet timing and the design rules, nothing to repair"
  write_db $build/eco.odb
  exit
}

# Repair transitions, loads, setup and hold on the extracted parasitics.
# The repairs estimate each net that they visit from placement, which read 126 of the 544 slew misses that
# extraction showed on run r6's routed database; the 20% margins count the extracted wires' excess.
set before [net_terms]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Strengthen the drivers of the nets that extraction puts within 30% of 1.2 ns, so that revision B's
# 0.8 ns limit starts from few nets over it
strengthen_drivers 1.2 30 eco
buffer_memory_outputs 40 eco
buffer_ports_at_pins eco
# The nets that the buffers made are estimated from placement. Strengthen the drivers that the estimate puts
# near the limit, since repair_design leaves a net that is constant in the functional mode (test_mode drives
# 42 loads across the die, 1.42 ns at sign-off in run r18) however slow it is.
strengthen_drivers 1.2 30 eco_buffers
repair_design_routed -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# Legalize with the untouched cells locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
puts "eco: $added cells added"

# Route the changed nets in new guides and every other net in its old ones
set changed [changed_net_names $before]
puts "eco: [llength $changed] nets changed"
reroute_changed $reports/eco_drc.rpt $guides $changed
puts "eco: [router_violations $reports/eco_drc.rpt] router violations"
check_antennas -report_file $reports/eco_antennas.txt
report_size eco
write_db $build/eco.odb

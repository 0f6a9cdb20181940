# Last transition repair on revision B's routed database, with every other net's wires kept
#
# The design-rule ECO (flow/eco_rules.tcl) routes every net again inside its guides, and nets that it did
# not touch come out slower than the extraction that it read. Each attempt at it therefore left a few new
# pins over revision B's 0.8 ns limit: run r25 one pin (0.807 ns), run r26 four pins on two nets (worst
# u_accum/u_lane2/term_re[8] D, 0.84 ns), all on nets the stage had not changed. This stage reads the
# extraction of the design-rule ECO's database, strengthens the drivers of the nets within 5% of the limit
# (strengthen_drivers in flow/eco_routing.tcl), repairs hold on the estimate as the design-rule ECO does,
# legalizes the new and resized cells with every other cell locked, and routes only the changed nets: their
# wires are removed, global routing gives them guides, and the detailed router routes them among the wires
# of every other net, which it leaves in place. Revision B only; revision A's design-rule ECO leaves no pin
# over its 1.2 ns limit.

source flow/load.tcl
source flow/corners.tcl
source flow/sdc_guard.tcl
set ::eco_antenna_margin 30
set ::eco_antenna_rounds 5
source flow/eco_routing.tcl
source flow/eco_limits.tcl

# Run twice: the second pass reads the extraction of the first pass's routing. A changed net routed
# among the kept wires can detour, and run r32's one pass left a hold buffer's net 675 um long for
# 173 um between its pins, 0.937 ns at sign-off, which its estimate had put at 0.26 ns.
set pass [expr {[info exists ::env(FIX_PASS)] ? $::env(FIX_PASS) : 1}]
set start [expr {$pass == 1 ? "eco_rules" : "eco_fix"}]
set stage [expr {$pass == 1 ? "eco_fix" : "eco_fix$pass"}]
read_db $build/$start.odb

# Repair hold to 60 ps on the estimate. Run r31's extraction read 40 ps less hold slack than the
# estimate at a memory address pin (u_proj/u_ram_p0 A_ADDR[6], -0.030 ns against a 0.01 ns margin).
lassign {0.8 5 0.06 revb_fix} limit margin hold_margin prefix
if {$pass > 1} {
  set prefix revb_fix$pass
}
read_corners
set_parasitics {slow fast}
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set guides [save_guides]
estimate_parasitics -placement
read_extracted $build/$start.spef
report_corners ${stage}_before
set block [ord::get_db_block]
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts "eco_fix: $slew_violations slew and $cap_violations capacitance violations"
set limited [limited_pins $limit $margin $prefix]

set before [net_terms]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# The clock tree's held cells, as in the design-rule ECO
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
set strengthened [strengthen_drivers $limit $margin $prefix]
repair_limited_pins $limited 400 $prefix
foreach inst $held {
  $inst setDoNotTouch 1
}
repair_timing -hold -hold_margin $hold_margin -verbose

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
puts "eco_fix: $added cells added"

set changed [changed_net_names $before]
puts "eco_fix: [llength $changed] nets changed"
if {[llength $changed] > 0} {
  # Only the changed nets lose their wires; global routing gives them guides, every other net gets its
  # saved guides back, and the detailed router keeps the other nets' wires
  destroy_wires $changed
  set_layer_adjustments
  global_route -congestion_report_file $reports/${stage}_congestion.rpt
  set kept [restore_guides $guides $changed]
  puts "eco_fix: $kept nets keep their guides and wires, [llength $changed] changed nets are routed again"
  set drc_report $reports/${stage}_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  for {set round 0} {$round < $::eco_antenna_rounds} {incr round} {
    set cells [llength [$block getInsts]]
    repair_antennas sg13g2_antennanp -ratio_margin $::eco_antenna_margin
    set diodes [expr {[llength [$block getInsts]] - $cells}]
    puts "eco_fix: antenna round $round added $diodes diodes"
    if {$diodes == 0} {
      break
    }
    detailed_route -output_drc $drc_report -verbose 1
  }
  if {![design_is_routed]} {
    design_is_routed -verbose
    error "eco_fix: some nets are not routed"
  }
  puts "eco_fix: [router_violations $drc_report] router violations"
}
check_antennas -report_file $reports/${stage}_antennas.txt
report_size $stage
write_db $build/$stage.odb

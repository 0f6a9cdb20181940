# Design-rule ECO on the extraction of the timing ECO's database, in either revision
#
# The timing ECO strengthens drivers on the routed database's extraction, and then its own routing and
# antenna diodes lengthen or load some nets again: run r19's final extraction had 22 pins over the 1.2 ns
# limit, most on nets with diodes that the ECO's antenna repair added, and its ECO left one net over the
# antenna ratio after three rounds (u_proj/u_gate/net35481, 391.36 against 200 at sign-off). This stage
# strengthens the drivers that the ECO's extraction puts near the limit, repairs hold on the estimate, and
# routes the changed nets again, with antenna repair at a margin as revision B's ECO has it. Memory input pins
# and output ports, which that strengthening does not reach, are repaired by flow/eco_limits.tcl. Revision A
# reads the timing ECO's database, revision B its own ECO's (flow/revb.tcl), each in its build folder.

source flow/load.tcl
source flow/corners.tcl
source flow/sdc_guard.tcl
# Antenna repair after the route: 30% margin, up to five rounds
set ::eco_antenna_margin 30
set ::eco_antenna_rounds 5
source flow/eco_routing.tcl
source flow/eco_limits.tcl
read_db $build/eco.odb

# Revision B's transition limit of 0.8 ns is strengthened from 15% below it and its hold, with 60 ps of
# uncertainty in its constraints, from 0.01 ns, as in its own ECO
# Revision B names its new cells and nets apart, because its database already holds revision A's.
# With revision A's prefix, run r20's revision B stopped on the first new net (ODB-0440).
# Revision B also gives long nets repeaters (flow/eco_limits.tcl): under its 0.8 ns limit a net of 500 um
# or more is wire-limited whatever drives it. Revision A's 1.2 ns leaves room for the wire, and run r21's
# revision A had no pin over its limit, so it has no long-net repair (a spacing of 0). The long nets'
# margin is 30%, because this stage routes every net again and an unchanged long net came out about 30%
# slower: u_accum/net34238 went from 0.653 to 0.860 ns in run r22's revision B, and lane 2's u_ram_re
# B_DIN[10] from 0.531 to 0.698 ns in run r20's revision A. Lengths are taken along the route that a net is
# expected to take round the memories, repeaters are placed off the memories' halos, and drivers of nets
# from 200 um on are strengthened (run r23's last six pins, flow/eco_limits.tcl).
if {[info exists ::env(REVISION)] && $::env(REVISION) eq "B"} {
  lassign {0.8 15 0.01 revb_rules 400 30} limit margin hold_margin prefix long_spacing long_margin
} else {
  lassign {1.2 30 0.05 eco_rules 0 0} limit margin hold_margin prefix long_spacing long_margin
}
read_corners
set_parasitics {slow fast}
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set guides [save_guides]
foreach net [[ord::get_db_block] getNets] {
  $net clearGuides
}
estimate_parasitics -placement
read_extracted $build/eco.spef
report_corners eco_rules_before
set block [ord::get_db_block]
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts "eco_rules: $slew_violations slew and $cap_violations capacitance violations"
# Memory input pins and output ports near their own limits, read before any edit (flow/eco_limits.tcl)
set limited [limited_pins $limit $margin $prefix]
set long {}
if {$long_spacing > 0} {
  set long [long_nets $limit $long_margin $long_spacing $prefix]
}
if {$slew_violations == 0 && $cap_violations == 0 && [llength $limited] == 0 && [llength $long] == 0} {
  puts "eco_rules: the design rules hold, nothing to repair"
  write_db $build/eco_rules.odb
  exit
}

set before [net_terms]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# Revision B holds its clock tree's cells, and strengthening can move a clock gate's enable pin to a new net,
# which a held cell refuses (ODB-0370, run r18). The hold is lifted for it and set again on the same cells;
# the cells that it covers drive clock nets only, which strengthening leaves alone.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
strengthen_drivers $limit $margin $prefix
# Repeaters at most 400 um apart: revision B's scan_out[4] read 0.732 ns on its extraction with a drive-4
# buffer 1,175 um from the pin, where the wire's own delay sets the slew
repair_limited_pins $limited 400 $prefix
if {$long_spacing > 0} {
  repeat_long_nets $long $long_spacing $prefix
}
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "eco_rules: [llength $held] held cells held again"
repair_timing -hold -hold_margin $hold_margin -verbose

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
puts "eco_rules: $added cells added"

set changed [changed_net_names $before]
puts "eco_rules: [llength $changed] nets changed"
reroute_changed $reports/eco_rules_drc.rpt $guides $changed
puts "eco_rules: [router_violations $reports/eco_rules_drc.rpt] router violations"
check_antennas -report_file $reports/eco_rules_antennas.txt
report_size eco_rules
write_db $build/eco_rules.odb

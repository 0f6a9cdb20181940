# Revision B ECO on revision A's routed database

source flow/load.tcl
source flow/corners.tcl
source flow/sdc_guard.tcl
# Antenna repair after the ECO route: 30% margin, up to five rounds
set ::eco_antenna_margin 30
set ::eco_antenna_rounds 5
source flow/eco_routing.tcl
if {![info exists ::env(REVISION)] || $::env(REVISION) ne "B"} {
  error "revb: REVISION must be B"
}
read_db $::env(REVB_START)
read_corners
set_parasitics {slow fast}
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Report revision B's figures on revision A's layout
proc report_revision {stage} {
  global reports
  report_corners $stage
  set handle [open $reports/${stage}_slew.txt w]
  puts $handle "max slew violations [sta::max_slew_violation_count]"
  close $handle
  report_check_types -max_slew -violators >> $reports/${stage}_slew.txt
  puts "$stage: [exec head -n 1 $reports/${stage}_slew.txt]"
}

# Take the fill out, so that new and larger cells fit
remove_fillers

# Drop the routed database's guides, so that the repairs estimate the nets that they change from placement.
# With the guides loaded, repairs stopped in the global router (RSZ-0074, GRT-0703, a crash in addDirtyNet),
# because the guides no longer match the nets that antenna repair changed. The nets that the repairs leave
# as they were get their guides back before detailed routing.
set guides [save_guides]
foreach net [[ord::get_db_block] getNets] {
  $net clearGuides
}
estimate_parasitics -placement
read_extracted $::env(REVB_SPEF)
report_revision revb_before

# Record the start: every cell's master and place, and the cell area
set start [dict create]
set start_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set start [$inst getName] [list [$master getName] [$inst getLocation]]
  if {![$master isBlock] && ![string match sg13g2_fill* [$master getName]]} {
    set start_area [expr {$start_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

set before [net_terms]

# Strengthen the drivers of the nets that extraction puts within 15% of 0.8 ns
strengthen_drivers 0.8 15 revb

# Keep the clock tree as it is from here on. The flag is set on the database's instances, because
# set_dont_touch takes names, and in run r11 it found none of the tree cells whose names hold an escaped
# hierarchy separator (STA-0349).
# Driver strengthening comes first, because it moves loads to new nets, and a clock gate's enable pin is
# such a load: in run r18 it stopped on a held gate copy (ODB-0370). It swaps no clock cell, since it skips
# clock nets and only a clock net's driver is held.
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
        incr clock_cells
      }
    }
  }
}
puts "revb: $clock_cells clock tree cells held"

# Repair transitions to 0.8 ns and hold with 60 ps of uncertainty, then any setup that this costs.
# The margins count the extracted wires' excess over the placement estimate, as in the routed ECO.
repair_design_routed -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.01 -verbose
repair_timing -setup -repair_tns 100 -verbose

# Legalize with the untouched cells locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start $name]
      && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed nets in new guides and every other net in its old ones. The design-rule ECO
# (flow/eco_rules.tcl) follows on this database's extraction, and flow/finish.tcl fills it.
set changed [changed_net_names $before]
puts "revb: [llength $changed] nets changed"
reroute_changed $reports/revb_drc.rpt $guides $changed
puts "revb: [router_violations $reports/revb_drc.rpt] router violations"
check_antennas -report_file $reports/revb_antennas.txt
report_size revb
write_db $build/eco.odb

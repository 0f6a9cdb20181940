# Routing and ECO steps

# Reserve more of the crowded lower layers, where the cell pins are.
# Metal3 keeps 0.3 and Metal5 0.1, because with 0.5 and 0.15 the mouth of lane 2's channel at the accumulator
# column's east edge (x 814 to 835 um, y 742 to 857 um) overflowed by about 20 horizontal tracks, and 0.4 on
# Metal3 still left 21 once the scan enable was buffered. The loader and vector buses turn east there.
proc set_layer_adjustments {} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.3
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.1
}

# Read the extracted parasitics into both corners, with each corner's capacitance scale in its copy's unit
proc read_extracted {spef} {
  global capacitance_scale
  foreach corner {slow fast} {
    set copy [file join $::build [file tail $spef].$corner]
    set scale [dict get $capacitance_scale $corner]
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $copy
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $copy}]} {
      error "read_extracted: $spef has no capacitance unit of 1 PF to scale"
    }
    read_spef -corner $corner $copy
  }
}

# Return each signal net's pins and their instances' places, to find what an edit touched
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# Count the nets whose pins changed or moved
proc changed_nets {before} {
  set after [net_pins]
  set changed 0
  dict for {name entries} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $entries} {
      incr changed
    }
  }
  return $changed
}

# Remove every signal wire. Removing only the changed nets' wires left the detailed router stuck at 638
# violations on run r1's ECO, where resized and new cells met the old wires of untouched nets.
proc unroute_all {} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Route globally and in detail afresh, repair antennas and fail on any open net
proc reroute {drc_report} {
  global reports
  set_layer_adjustments
  global_route -congestion_report_file $reports/eco_congestion.rpt
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  check_placement -verbose
  detailed_route -output_drc $drc_report -verbose 1
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $drc_report -verbose 1
  }
  if {![design_is_routed]} {
    error "eco: some nets are not routed"
  }
}

# Count the router's remaining violations
proc router_violations {drc_report} {
  if {![file exists $drc_report]} {
    return 0
  }
  return [llength [regexp -all -inline -line {^violation type:} [exec cat $drc_report]]]
}

# Routing of an ECO: every net routed again, the unchanged ones in their old guides

source flow/routing.tcl

# Return each signal net's pins with their instances' masters and places, to find what an edit touched.
# Unlike net_pins, a resized cell changes its nets too: run r7's ECO kept the wires of 14 nets on resized
# cells, whose new pin shapes those wires then missed (DRT-0206).
proc net_terms {} {
  set terms [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]@[join [$inst getLocation] ,]/[$inst getOrient]"
    }
    dict set terms [$net getName] [lsort $entries]
  }
  return $terms
}

# Return the names of the nets whose pins changed or moved since net_terms gave before
proc changed_net_names {before} {
  set names {}
  dict for {name entries} [net_terms] {
    if {![dict exists $before $name] || [dict get $before $name] ne $entries} {
      lappend names $name
    }
  }
  return $names
}

# Remove the wires of the named nets
proc destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Return the signal nets with two pins or more and no guide
proc nets_without_guides {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [llength [$net getGuides]] == 0} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Return every signal net's routing guides, each as its layers, box and flags
proc save_guides {} {
  set guides [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend entries [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if {$entries ne {}} {
      dict set guides [$net getName] $entries
    }
  }
  return $guides
}

# Give each net that save_guides listed, other than the named ones, its saved guides again, and return how many
proc restore_guides {guides except} {
  set block [ord::get_db_block]
  set skip [dict create]
  foreach name $except {
    dict set skip $name 1
  }
  set count 0
  dict for {name entries} $guides {
    set net [$block findNet $name]
    if {[dict exists $skip $name] || $net eq "NULL"} {
      continue
    }
    $net clearGuides
    foreach entry $entries {
      lassign $entry layer via x0 y0 x1 y1 congested term jumper
      set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsConnectedToTerm $term
      $guide setIsJumper $jumper
    }
    incr count
  }
  return $count
}

# Route the changed nets again, every other net in the guides that its routed wires followed. Run r6's ECO,
# which routed every net afresh from a new global route, lengthened long nets (an enable buffer's net from
# 0.10 to 0.48 pF) and took setup from -0.17 ns on the extracted routed database to -1.43 ns at sign-off.
# Run r7's ECO, which kept the other nets' wires but gave them new guides, stayed at 617 violations, most on
# Metal1 where new and resized cells met old wires. Here global routing gives the changed nets their guides,
# the other nets get their saved guides back, every wire is removed and the detailed router routes all nets
# within their guides. With the other wires kept as well, the router reached no violation on run r7's
# database but left 14 nets open on resized cells, whose pin shapes had changed.
# Antennas are repaired as after the first detailed route.
# Antenna repair after the ECO's detailed route: a margin of 0 keeps the first detailed route's three
# rounds without margin; revision B sets a margin and more rounds, because run r9's revision B ECO left
# u_jacobi/u_angle/net32307 at a Metal3 ratio of 217.63 against 200 after three rounds.
if {![info exists ::eco_antenna_margin]} {
  set ::eco_antenna_margin 0
}
if {![info exists ::eco_antenna_rounds]} {
  set ::eco_antenna_rounds 3
}
proc reroute_changed {drc_report guides changed} {
  # Global routing passes over every net that has a wire, so the changed nets lose theirs first
  destroy_wires $changed
  set_layer_adjustments
  global_route -congestion_report_file [file rootname $drc_report]_congestion.rpt
  set kept [restore_guides $guides $changed]
  puts "eco: $kept nets keep their routed guides, [llength $changed] changed nets have new ones"
  set missing [nets_without_guides]
  if {[llength $missing] > 0} {
    error "eco: [llength $missing] nets have no guide, such as [lrange $missing 0 4]"
  }
  unroute_all
  detailed_route -output_drc $drc_report -verbose 1
  if {$::eco_antenna_margin == 0} {
    for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
      repair_antennas sg13g2_antennanp
      detailed_route -output_drc $drc_report -verbose 1
    }
  } else {
    # Repair with a margin, so that nets just under the ratio in this check get a diode too, and route
    # again only while a repair added cells
    set block [ord::get_db_block]
    for {set round 0} {$round < $::eco_antenna_rounds} {incr round} {
      set cells [llength [$block getInsts]]
      repair_antennas sg13g2_antennanp -ratio_margin $::eco_antenna_margin
      set added [expr {[llength [$block getInsts]] - $cells}]
      puts "eco: antenna round $round added $added diodes"
      if {$added == 0} {
        break
      }
      detailed_route -output_drc $drc_report -verbose 1
    }
  }
  # The count is printed for the log; sign-off's antenna check judges the result
  puts "eco: [check_antennas] nets over the antenna ratio after repair"
  if {![design_is_routed]} {
    # Name the open nets and keep the database, so that the next run can start from what is known
    design_is_routed -verbose
    write_db $::build/eco_unrouted.odb
    error "eco: some nets are not routed"
  }
}

# Strengthen the drivers of nets whose extracted slew lies within margin percent of the limit, and return how
# many were changed. repair_design judges every net by its own placement estimate, and on run r12's routed
# database it left 320 of the 2,172 nets over 0.8 ns, mostly single-drive gates on wires that the router had
# taken round the memories. A driver with a strong enough variant is swapped for it, and any other gets a
# buffer beside it that takes all its loads. Clock nets, ports and dont-touch cells are left alone.
proc strengthen_drivers {limit margin prefix} {
  global dont_use
  set block [ord::get_db_block]
  set threshold [expr {$limit * (1.0 - $margin / 100.0)}]
  set report [file join $::reports ${prefix}_strengthen.txt]
  set_max_transition $threshold [current_design]
  report_check_types -max_slew -violators > $report
  set_max_transition $limit [current_design]

  # Keep the worst slew of each net
  set worst [dict create]
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {![dict exists $worst $net] || $slew > [dict get $worst $net]} {
      dict set worst $net $slew
    }
  }
  close $handle

  # Swap or buffer each net's driver
  set swapped 0
  set buffered 0
  set skipped 0
  dict for {net slew} $worst {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver isDoNotTouch]} {
      incr skipped
      continue
    }
    set needed [expr {$slew / $threshold}]
    set master [[$driver getMaster] getName]
    set choice ""
    if {[regexp {^(.*)_(\d+)$} $master -> base drive]} {
      foreach strength {2 4 8 16} {
        set candidate ${base}_$strength
        if {$strength > $drive && double($strength) / $drive >= $needed && $candidate ni $dont_use
            && [[ord::get_db] findMaster $candidate] ne "NULL"} {
          set choice $candidate
          break
        }
      }
    }
    if {$choice ne ""} {
      $driver swapMaster [[ord::get_db] findMaster $choice]
      incr swapped
      continue
    }

    # Build the buffer in the database, because insert_buffer stops with EST-0104 once the guides are cleared
    set cell [expr {$needed > 4.0 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${prefix}_slew_buffer_$buffered]
    set new_net [odb::dbNet_create $block ${prefix}_slew_net_$buffered]
    if {[llength [$net getBTerms]] > 0} {
      # A net that reaches a port keeps its name and its loads, and the driver moves to the new net.
      # Moving the port to the new net left run r17's netlist with an assign between the port and the new
      # net, and the extracted net under the port's name matched nothing in the hand-off netlist.
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm disconnect
          $iterm connect $new_net
        }
      }
      [$buffer findITerm A] connect $new_net
      [$buffer findITerm X] connect $net
    } else {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $new_net
        }
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $new_net
    }
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffered
  }
  puts "$prefix: [dict size $worst] nets over [format %.2f $threshold] ns, $swapped drivers swapped, $buffered buffered, $skipped left"

  # Estimate every net again, since the repairs stop with EST-0104 on nets that the database edits made
  estimate_parasitics -placement
  return [expr {$swapped + $buffered}]
}

# Repair transitions and loads on a routed database with the antenna diodes taken off their nets, and put
# each back on the net of the nearest load that it had. Antenna repair puts diodes on nets after the last
# fanout repair before routing: on run r18's routed database 17 nets were over the fanout of 8 only through
# their diodes, and none without them. Sign-off does not count diodes as fanout, but repair_design does (the
# Liberty's default_max_fanout of 8 holds whatever the SDC sets), and it split those nets with drive-1
# buffers beside their drivers whose wires ran on to the far diodes: fanout37973 drove 0.27 pF at 1.766 ns,
# sign-off's worst slew, and fanout37965 stood on its worst setup path. A diode's capacitance is about 1 fF,
# inside the 20% margins. A net that repair_design splits keeps its diodes beside the loads that they lay
# among, rather than on the driver's part of the net.
proc repair_design_routed {args} {
  set diodes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          set loads {}
          foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} {
              lappend loads $load
            }
          }
          lappend diodes $iterm $net $loads
          $iterm disconnect
        }
      }
    }
  }
  puts "repair_design_routed: [expr {[llength $diodes] / 3}] diodes taken off their nets"
  # repair_design leaves a net that is constant in the mode, and test_mode is constant in both modes, so it
  # is freed here as scan_en is in read_flow_constraints. Its 42 loads span the die, and even a drive-16
  # buffer at its pin left 1.48 ns at the far end by the placement estimate; the wire needs repeaters.
  set handle [open constraints/func.sdc]
  set text [read $handle]
  close $handle
  if {![regexp -line {^set_case_analysis ([01]) \[get_ports test_mode\]$} $text -> test_mode]} {
    error "repair_design_routed: constraints/func.sdc holds test_mode at no value"
  }
  unset_case_analysis [get_ports test_mode]
  estimate_parasitics -placement
  repair_design {*}$args
  set_case_analysis $test_mode [get_ports test_mode]
  foreach {iterm net loads} $diodes {
    lassign [[$iterm getInst] getLocation] x y
    set best $net
    set nearest -1
    foreach load $loads {
      set load_net [$load getNet]
      if {$load_net eq "NULL"} {
        continue
      }
      lassign [[$load getInst] getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
        set best $load_net
      }
    }
    $iterm connect $best
  }
  estimate_parasitics -placement
}

# Buffer each memory output whose loads lie more than distance um from its pin, with a buffer at the pin
# outside the macro's nearest edge, and return how many. The timing plan puts the first cell on a memory
# output at the pin edge. On run r18's routed database lane 2's capture registers lay 87 to 310 um from
# u_accum/u_lane2/u_ram_re's A_DOUT pins along the channel, where lane 1's lay within about 20 um, and six
# of those outputs drove more than their 64 fF limit (79.66 fF at sign-off).
proc buffer_memory_outputs {distance prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set width [$master getWidth]
  set height [$master getHeight]
  set reach [expr {$distance * $dbu}]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      lassign [lrange [$iterm getAvgXY] end-1 end] px py
      set loads {}
      set far 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
          lassign [lrange [$load getAvgXY] end-1 end] lx ly
          if {abs($lx - $px) + abs($ly - $py) > $reach} {
            set far 1
          }
        }
      }
      if {!$far} {
        continue
      }
      # The buffer's place: beside the pin, outside the edge that the pin lies on
      set edges [list [expr {$py - [$box yMin]}] bottom [expr {[$box yMax] - $py}] top \
        [expr {$px - [$box xMin]}] left [expr {[$box xMax] - $px}] right]
      set edge [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
      switch $edge {
        bottom { set x [expr {$px - $width / 2}]; set y [expr {[$box yMin] - $height}] }
        top { set x [expr {$px - $width / 2}]; set y [$box yMax] }
        left { set x [expr {[$box xMin] - $width}]; set y [expr {$py - $height / 2}] }
        right { set x [$box xMax]; set y [expr {$py - $height / 2}] }
      }
      set buffer [odb::dbInst_create $block $master ${prefix}_memory_buffer_$count]
      set new_net [odb::dbNet_create $block ${prefix}_memory_net_$count]
      foreach load $loads {
        $load disconnect
        $load connect $new_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $new_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  puts "$prefix: $count memory outputs buffered at their pins"
  estimate_parasitics -placement
  return $count
}

# Put a buffer beside the pin of each signal port that meets logic directly, inside the core, and return how
# many. An input's buffer takes all the port's loads; an output's buffer drives the port alone, and the
# port's driver and any other loads move to a new net. The port's net keeps its name, as in
# strengthen_drivers. Sign-off wants a buffer at every port that switches (61 ports had none in run r18),
# and the port paths had at least 1.4 ns of setup slack in run r18's flow report, where a buffer costs about
# 0.15 ns. Buffering the ports before placement (runs r15, r16, b4 and b5) moved the logic round them and
# lost setup at global route; here no other cell moves.
proc buffer_ports_at_pins {prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set width [$master getWidth]
  set height [$master getHeight]
  set core [$block getCoreArea]
  set count 0
  set skipped {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set io [$bterm getIoType]
    if {$io eq "INPUT"} {
      set buffered 1
      foreach load $loads {
        if {![string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
          set buffered 0
        }
      }
      if {$buffered || [llength $loads] == 0} {
        continue
      }
      set moved $loads
    } elseif {$io eq "OUTPUT"} {
      if {[llength $drivers] != 1} {
        lappend skipped [$bterm getName]
        continue
      }
      set driver [lindex $drivers 0]
      if {[llength $loads] == 0 && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set moved [concat $drivers $loads]
    } else {
      lappend skipped [$bterm getName]
      continue
    }
    set held 0
    foreach iterm $moved {
      if {[[$iterm getInst] isDoNotTouch]} {
        set held 1
      }
    }
    if {$held} {
      lappend skipped [$bterm getName]
      continue
    }

    # The buffer's place: the pin's centre, brought inside the core
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {max([$core xMin], min($px - $width / 2, [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min($py - $height / 2, [$core yMax] - $height))}]

    set buffer [odb::dbInst_create $block $master ${prefix}_port_buffer_$count]
    set new_net [odb::dbNet_create $block ${prefix}_port_net_$count]
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $new_net
    }
    if {$io eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $new_net
    } else {
      [$buffer findITerm A] connect $new_net
      [$buffer findITerm X] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "$prefix: $count ports buffered at their pins, [llength $skipped] left ([join $skipped {, }])"
  estimate_parasitics -placement
  return $count
}

# Repair of the pins that strengthen_drivers leaves near their own limits: memory inputs and output ports
#
# strengthen_drivers takes its margin from the design's transition limit, and a memory's input pins carry
# a lower limit of their own (0.5952 ns at the slow corner), which report_check_types applies without the
# margin. Run r20's design-rule ECO read u_accum/u_lane2/u_ram_re/u_macro/B_DIN[10] at 0.531 ns on the
# timing ECO's extraction, under the memory's limit, and after the stage routed every net again inside its
# guides the final extraction read 0.698 ns, the only pin over a limit in revision A's sign-off. Revision
# B's u_jacobi/u_ram_v/u_macro/B_DIN[22] went the same way, from 0.551 to 0.601 ns.
# strengthen_drivers also finds its pins by name and passes over ports. Revision B's scan_out[4] is driven
# by a drive-4 buffer 1,175 um from the port's pin, read 0.732 ns on revision B's extraction and 0.828 ns
# at sign-off, against 0.8 ns. A wire that long sets the slew by its own resistance and capacitance, so a
# stronger driver does not cure it, and the net gets repeaters along its length.

# Return the memories' own transition limits at the slow corner from their Liberty views, as a dictionary
# of cell, then pin or bus name, to the limit in ns. A pin or bus whose group holds no limit is left out.
proc memory_slew_limits {} {
  global slow_libs macro_cells
  set limits [dict create]
  foreach cell $macro_cells {
    set path [lsearch -inline -glob $slow_libs */${cell}_slow_*.lib]
    if {$path eq ""} {
      error "memory_slew_limits: no slow view of $cell"
    }
    set handle [open $path]
    set group ""
    set count 0
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*(?:bus|pin)\s*\(\s*([A-Za-z_][A-Za-z_0-9]*)\s*\)} $line -> name]} {
        # A bus's bit pins, such as pin(B_DIN[31:0]), do not match, so the bus's limit holds for them
        set group $name
      } elseif {[regexp {^\s*max_transition\s*:\s*"?([0-9.]+)"?\s*;} $line -> value] && $group ne ""
                && ![dict exists $limits $cell $group]} {
        dict set limits $cell $group $value
        incr count
      }
    }
    close $handle
    if {$count == 0} {
      error "memory_slew_limits: $path gives no pin a transition limit"
    }
  }
  return $limits
}

# Return the net's one driving instance pin, or an empty string
proc net_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return [expr {[llength $drivers] == 1 ? [lindex $drivers 0] : ""}]
}

# Swap the driver for a variant at least needed times as strong, and return 1, or return 0 when the
# cell has none
proc swap_stronger {driver needed} {
  global dont_use
  set master [[$driver getMaster] getName]
  if {![regexp {^(.*)_(\d+)$} $master -> base drive]} {
    return 0
  }
  foreach strength {2 4 8 16} {
    set candidate ${base}_$strength
    if {$strength > $drive && double($strength) / $drive >= $needed && $candidate ni $dont_use
        && [[ord::get_db] findMaster $candidate] ne "NULL"} {
      $driver swapMaster [[ord::get_db] findMaster $candidate]
      return 1
    }
  }
  return 0
}

# Return the areas where no standard cell may stand, each as {xMin yMin xMax yMax} in database units: the
# hard placement blockages, which are the memories with their halos, and the memories themselves.
# Run r23's revision B put repeaters on the straight line between driver and load, moved a point inside a
# memory to the memory's edge and so left it in the memory's halo, and legalization then moved such
# repeaters up to 151 um off their line, to the far side of a stacked pair of memories.
proc obstacles {} {
  set block [ord::get_db_block]
  set areas {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $areas
}

# Return the free place nearest to {x y} for a cell of the given size with its lower left corner there, as
# {x y}: a point inside an obstacle moves to each of the obstacle's four sides, a side that lies in another
# obstacle moves on in the same way, and the nearest free point of up to four such steps is taken. A point
# with no free place within four steps is an error, since legalization would then move the cell anywhere.
proc free_point {x y width height areas} {
  set frontier [list [list $x $y]]
  set best ""
  set nearest -1
  for {set step 0} {$step <= 4 && [llength $frontier] > 0} {incr step} {
    set next {}
    foreach point $frontier {
      lassign $point px py
      set inside ""
      foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {$px > $x0 - $width && $px < $x1 && $py > $y0 - $height && $py < $y1} {
          set inside $area
          break
        }
      }
      if {$inside eq ""} {
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
          set best $point
        }
        continue
      }
      if {$step < 4} {
        lassign $inside x0 y0 x1 y1
        lappend next [list [expr {$x0 - $width}] $py] [list $x1 $py] [list $px [expr {$y0 - $height}]] [list $px $y1]
      }
    }
    set frontier $next
  }
  if {$best eq ""} {
    error "free_point: no free place within four steps of $x $y"
  }
  return $best
}

# Return the way that a wire from {x0 y0} to {x1 y1} is expected to take, as the corner points of a
# horizontal, a vertical and a horizontal run. The vertical routing layers, Metal2 and most of Metal4, are
# blocked over the memories, and horizontal runs pass over them on Metal5, so a vertical run that would
# cross an obstacle moves to the nearest column beside the obstacles that it meets. Run r23's revision B
# had a drive-4 repeater at 0.81 ns on a net 306 um long in a straight line, whose vertical run crossed a
# stacked pair of accumulator memories 703 um wide and went round their east end.
proc expected_route {x0 y0 x1 y1 areas} {
  set low [expr {min($y0, $y1)}]
  set high [expr {max($y0, $y1)}]
  set across {}
  foreach area $areas {
    lassign $area ax0 ay0 ax1 ay1
    if {$ay0 < $high && $ay1 > $low} {
      lappend across $area
    }
  }
  set best ""
  set cost -1
  set candidates [list $x0 $x1]
  foreach area $across {
    lappend candidates [expr {[lindex $area 0] - 1}] [expr {[lindex $area 2] + 1}]
  }
  foreach x $candidates {
    set free 1
    foreach area $across {
      if {$x > [lindex $area 0] && $x < [lindex $area 2]} {
        set free 0
        break
      }
    }
    set length [expr {abs($x - $x0) + abs($x - $x1)}]
    if {$free && ($cost < 0 || $length < $cost)} {
      set best $x
      set cost $length
    }
  }
  return [list $x0 $y0 $best $y0 $best $y1 $x1 $y1]
}

# Return the length of a route of corner points, in database units
proc route_length {route} {
  set length 0
  for {set i 0} {$i + 3 < [llength $route]} {incr i 2} {
    lassign [lrange $route $i [expr {$i + 3}]] x0 y0 x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# Return the point at the given distance along a route of corner points, as {x y}
proc route_point {route distance} {
  for {set i 0} {$i + 3 < [llength $route]} {incr i 2} {
    lassign [lrange $route $i [expr {$i + 3}]] x0 y0 x1 y1
    set run [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $run && $run > 0} {
      set fraction [expr {double($distance) / $run}]
      return [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
    }
    set distance [expr {$distance - $run}]
  }
  return [lrange $route end-1 end]
}

# Place a new cell at the point a fraction along a route of corner points (two for a straight line), in the
# free place nearest to it inside the core
proc place_on_route {inst route fraction areas} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [route_point $route [expr {round([route_length $route] * $fraction)}]] x y
  set x [expr {$x - $width / 2}]
  set y [expr {$y - $height / 2}]
  lassign [free_point $x $y $width $height $areas] x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $x $y]
}

# Return the memory input pins whose slew lies within margin percent of the memory's own limit and the
# output ports whose slew lies within margin percent of the design limit, each as {kind object needed},
# where kind is memory or port, object the instance pin or port and needed the slew over its threshold.
# Clock nets are left out. The slews are read before any edit, since an edit takes a net's parasitics.
proc limited_pins {limit margin prefix} {
  set block [ord::get_db_block]
  set scale [expr {1.0 - $margin / 100.0}]
  set limits [memory_slew_limits]
  set items {}
  set report [open [file join $::reports ${prefix}_limited_pins.txt] w]
  puts $report [format "%-60s %8s %8s" pin slew limit]
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] || ![dict exists $limits $cell]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
          || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      set name [[$iterm getMTerm] getName]
      set bus [regsub {\[\d+\]$} $name ""]
      if {![dict exists $limits $cell $bus]} {
        continue
      }
      set own [dict get $limits $cell $bus]
      set slew [get_property [get_pins [$inst getName]/$name] slew_max]
      if {$slew > $own * $scale} {
        lappend items [list memory $iterm [expr {$slew / ($own * $scale)}]]
        puts $report [format "%-60s %8.3f %8.3f" [$inst getName]/$name $slew $own]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set slew [get_property [get_ports [$bterm getName]] slew_max]
    if {$slew > $limit * $scale} {
      lappend items [list port $bterm [expr {$slew / ($limit * $scale)}]]
      puts $report [format "%-60s %8.3f %8.3f" [$bterm getName] $slew $limit]
    }
  }
  close $report
  puts "$prefix: [llength $items] memory input pins and output ports within $margin% of their limits"
  return $items
}

# Repair the pins that limited_pins returned, on the nets that they lie on now. A memory pin's driver gets a
# variant at least needed times as strong, or a buffer beside it that takes all its loads. A port gets
# repeaters at most spacing um apart on the straight line from its driver to its pin, each at the free place
# nearest its point (free_point), or a stronger driver if that is nearer than spacing. Dont-touch drivers and nets without one driver are left and
# counted. Return the number of repairs.
proc repair_limited_pins {items spacing prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  set areas [obstacles]
  set report [open [file join $::reports ${prefix}_limited_pins.txt] a]
  set swapped 0
  set buffered 0
  set repeated 0
  set skipped 0
  set done [dict create]
  foreach item $items {
    lassign $item kind object needed
    set net [$object getNet]
    set driver [net_driver $net]
    if {[dict exists $done $net]} {
      continue
    }
    dict set done $net 1
    if {$driver eq "" || [[$driver getInst] isDoNotTouch] || [[[$driver getInst] getMaster] isBlock]} {
      puts $report "  [$net getName]: left, no single driver that may change"
      incr skipped
      continue
    }
    set inst [$driver getInst]
    lassign [$inst getLocation] dx dy

    if {$kind eq "memory"} {
      if {[swap_stronger $inst $needed]} {
        puts $report "  [$net getName]: [$inst getName] now [[$inst getMaster] getName]"
        incr swapped
        continue
      }
      set cell [expr {$needed > 4.0 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${prefix}_pin_buffer_$buffered]
      set new_net [odb::dbNet_create $block ${prefix}_pin_net_$buffered]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $new_net
        }
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $new_net
      $buffer setLocation $dx $dy
      $buffer setPlacementStatus PLACED
      puts $report "  [$net getName]: [$buffer getName] ($cell) beside [$inst getName]"
      incr buffered
      continue
    }

    set box [[lindex [$object getBPins] 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set route [list $dx $dy $px $py]
    set length [expr {double([route_length $route]) / $dbu}]
    set count [expr {int(ceil($length / $spacing)) - 1}]
    if {$count < 1} {
      if {[swap_stronger $inst $needed]} {
        puts $report "  [$net getName]: [$inst getName] now [[$inst getMaster] getName]"
        incr swapped
      } else {
        puts $report "  [$net getName]: left, [$inst getName] has no stronger variant"
        incr skipped
      }
      continue
    }
    # The driver and any other loads move to the first of the chain's new nets, and the last repeater
    # drives the port's net, which keeps its name
    set nets {}
    for {set i 0} {$i < $count} {incr i} {
      lappend nets [odb::dbNet_create $block ${prefix}_repeater_net_${repeated}_$i]
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect [lindex $nets 0]
    }
    for {set i 0} {$i < $count} {incr i} {
      set buffer [odb::dbInst_create $block $buffer_master ${prefix}_repeater_${repeated}_$i]
      [$buffer findITerm A] connect [lindex $nets $i]
      [$buffer findITerm X] connect [expr {$i + 1 < $count ? [lindex $nets [expr {$i + 1}]] : $net}]
      lassign [place_on_route $buffer $route [expr {double($i + 1) / ($count + 1)}] $areas] x y
      puts $report "  [$net getName]: [$buffer getName] at [expr {$x / $dbu}] [expr {$y / $dbu}] um, [format %.0f $length] um\
        from driver to pin"
    }
    incr repeated
  }
  close $report
  puts "$prefix: $swapped drivers swapped, $buffered buffered, $repeated ports given repeaters, $skipped left"
  estimate_parasitics -placement
  return [expr {$swapped + $buffered + $repeated}]
}

# Return the signal nets whose farthest load lies more than half of spacing um from the driver along its
# expected route (expected_route) and whose slew at a load lies within margin percent of the limit, each as
# {driver loads reach needed}, with the antenna diodes left out of the loads, reach the farthest load's route
# in um and needed the worst slew over the threshold. The slews are read before any edit. Run r21's revision
# B left one such net, u_accum/net34369, a drive-4 buffer beside its driver feeding one operand-select
# multiplexer in each of three accumulator lanes between 378 and 775 um away: 0.84 ns on revision B's
# extraction before this stage, and 1.06 ns after the stage had strengthened its driver, routed it again and
# put seven antenna diodes on it. Nets that cross the die sit wire-limited under revision B's 0.8 ns limit.
# Run r23's revision B had u_accum/u_lane3/x_j[7], a drive-1 gate 234 um from its one load, at 0.607 ns
# before the stage and 0.833 ns after it, so nets from half the spacing on are taken as well.
proc long_nets {limit margin spacing prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set threshold [expr {$limit * (1.0 - $margin / 100.0)}]
  set reach [expr {$spacing * $dbu / 2.0}]
  set areas [obstacles]
  set items {}
  set report [open [file join $::reports ${prefix}_long_nets.txt] w]
  puts $report [format "%-60s %8s %8s %6s" net slew route loads]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set loads {}
    set far 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lappend loads $iterm
      lassign [[$iterm getInst] getLocation] lx ly
      set far [expr {max($far, [route_length [expected_route $dx $dy $lx $ly $areas]])}]
    }
    if {$far <= $reach} {
      continue
    }
    set worst 0.0
    foreach iterm [concat [list $driver] $loads] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [sta::find_pin $name]
      if {$pin eq "" || $pin eq "NULL"} {
        error "long_nets: the timer has no pin $name"
      }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $threshold} {
      lappend items [list $driver $loads [expr {$far / $dbu}] [expr {$worst / $threshold}]]
      puts $report [format "%-60s %8.3f %8.0f %6d" [$net getName] $worst [expr {$far / $dbu}] [llength $loads]]
    }
  }
  close $report
  puts "$prefix: [llength $items] nets longer than [expr {$spacing / 2.0}] um within $margin% of the $limit ns limit"
  return $items
}

# Repair the nets that long_nets returned. Each load more than spacing um from the net's present driver in
# a straight line gets a chain of drive-8 repeaters at most spacing um apart on that line, each at the free
# place nearest its point (free_point), and each antenna diode of the net goes to the net of the load nearest
# to it. The net's driver gets a variant at least needed times and at least twice as strong, and at least
# drive 8 where a load lies more than spacing um away along its expected route, or else a drive-8 buffer
# beside it for its far loads. A vertical run across a
# stacked pair of memories goes round the pair's end, about 800 um from channel to channel in the middle of
# the lane column, so a segment that crosses the pair is set by its driver's strength: a drive-4 buffer gives
# 0.69 ns into 0.43 pF at the slow corner and a drive-8 buffer 0.42 ns. Run r23's revision B had a drive-2
# buffer at 0.87 ns and a drive-4 repeater at 0.81 ns on segments across a pair. Placing the repeaters on the
# expected route instead put 92 of them in the west strip beside the lane column, whose vertical tracks the
# lanes' own nets need: run r24's preview routed u_accum/u_lane0/net28146, 303 um in a straight line in that
# strip, round the column's east end with 0.343 pF against 0.080 pF before, and left 55 pins over the limit.
# Return the number of repeaters.
proc repeat_long_nets {items spacing prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set areas [obstacles]
  set report [open [file join $::reports ${prefix}_long_nets.txt] a]
  set count 0
  set index 0
  set swapped 0
  set drivers 0
  foreach item $items {
    lassign $item original loads reach needed
    # The loads' net now, which a strengthening before this may have moved behind a new buffer
    set net [[lindex $loads 0] getNet]
    set driver [net_driver $net]
    if {$driver eq "" || [[$driver getInst] isDoNotTouch]} {
      puts $report "  [$net getName]: left, no single driver that may change"
      continue
    }
    set inst [$driver getInst]
    lassign [$inst getLocation] dx dy
    # Each sink, a load or a chain's first repeater, with the place of what it stands for
    set sinks {}
    foreach load $loads {
      if {[$load getNet] ne $net} {
        continue
      }
      lassign [[$load getInst] getLocation] lx ly
      set route [list $dx $dy $lx $ly]
      set length [expr {double([route_length $route]) / $dbu}]
      set repeaters [expr {int(ceil($length / $spacing)) - 1}]
      if {$repeaters < 1} {
        lappend sinks $load $lx $ly
        continue
      }
      set previous $net
      for {set i 0} {$i < $repeaters} {incr i} {
        set buffer [odb::dbInst_create $block $master ${prefix}_long_repeater_$count]
        set next [odb::dbNet_create $block ${prefix}_long_net_$count]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $next
        lassign [place_on_route $buffer $route [expr {double($i + 1) / ($repeaters + 1)}] $areas] x y
        puts $report "  [$net getName]: [$buffer getName] at [expr {$x / $dbu}] [expr {$y / $dbu}] um towards\
          [[$load getInst] getName], [format %.0f $length] um from the driver"
        set previous $next
        incr count
      }
      $load disconnect
      $load connect $previous
      lappend sinks $load $lx $ly
    }
    # Each diode goes to the net of its nearest load, so that no wire runs to a diode far from its load
    foreach iterm [$net getITerms] {
      if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] ax ay
      set best $net
      set nearest -1
      foreach {load lx ly} $sinks {
        set distance [expr {abs($lx - $ax) + abs($ly - $ay)}]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
          set best [$load getNet]
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
      }
    }
    # The driver: at least twice and needed times as strong, and at least drive 8 on a net that reaches
    # beyond spacing along its expected route
    set master_name [[$inst getMaster] getName]
    if {[regexp {_(\d+)$} $master_name -> drive] && ![[$inst getMaster] isBlock]} {
      set want [expr {max(2.0, $needed)}]
      if {$reach > $spacing} {
        set want [expr {max($want, 8.0 / $drive)}]
      }
      if {$drive < 16 && ([swap_stronger $inst $want] || [swap_stronger $inst 1.0])} {
        puts $report "  [$net getName]: [$inst getName] $master_name now [[$inst getMaster] getName]"
        incr swapped
      }
      # A driver that stays under drive 8, such as a flip-flop, gets a drive-8 buffer beside it for the
      # loads and repeaters more than half of spacing away along their expected route. Run r25's revision
      # B had one pin over the limit, a drive-8 repeater at 0.807 ns fed across lane 3's pair of memories
      # by the drive-2 flip-flop u_accum/u_lane3/mag_or[14].
      regexp {_(\d+)$} [[$inst getMaster] getName] -> drive
      if {$reach > $spacing && $drive < 8} {
        set far {}
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            continue
          }
          lassign [[$iterm getInst] getLocation] sx sy
          if {[route_length [expected_route $dx $dy $sx $sy $areas]] > $spacing * $dbu / 2.0} {
            lappend far $iterm
          }
        }
        if {[llength $far] > 0} {
          set buffer [odb::dbInst_create $block $master ${prefix}_long_driver_$drivers]
          set next [odb::dbNet_create $block ${prefix}_long_driver_net_$drivers]
          foreach iterm $far {
            $iterm disconnect
            $iterm connect $next
          }
          [$buffer findITerm A] connect $net
          [$buffer findITerm X] connect $next
          lassign [free_point $dx $dy [$master getWidth] [$master getHeight] $areas] x y
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
          puts $report "  [$net getName]: [$buffer getName] beside [$inst getName] for [llength $far] far loads"
          incr drivers
        }
      }
    }
    incr index
  }
  close $report
  puts "$prefix: $count repeaters on $index long nets, $swapped drivers strengthened, $drivers buffered"
  estimate_parasitics -placement
  return $count
}

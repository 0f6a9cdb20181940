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

# Move a point that lies in a memory, with room for a cell of the given size, out to the memory's nearest
# edge, so that legalization moves the cell little. Return the point as {x y}.
proc outside_memories {x y width height} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $width}]
    set y0 [expr {[$box yMin] - $height}]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [expr {$x - $x0}] [list $x0 $y] [expr {$x1 - $x}] [list $x1 $y] \
        [expr {$y - $y0}] [list $x $y0] [expr {$y1 - $y}] [list $x $y1]]
      lassign [lindex [lsort -integer -stride 2 -index 0 $moves] 1] x y
    }
  }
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
# repeaters at most spacing um apart along the straight line from its driver to its pin, or a stronger
# driver if that is nearer than spacing. Dont-touch drivers and nets without one driver are left and
# counted. Return the number of repairs.
proc repair_limited_pins {items spacing prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  set width [$buffer_master getWidth]
  set height [$buffer_master getHeight]
  set core [$block getCoreArea]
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
    set length [expr {double(abs($px - $dx) + abs($py - $dy)) / $dbu}]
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
      set fraction [expr {double($i + 1) / ($count + 1)}]
      set x [expr {round($dx + ($px - $dx) * $fraction - $width / 2)}]
      set y [expr {round($dy + ($py - $dy) * $fraction - $height / 2)}]
      lassign [outside_memories $x $y $width $height] x y
      set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
      set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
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

# Return the signal nets whose farthest load lies more than spacing um from the driver and whose slew at
# a load lies within margin percent of the limit, each as {driver loads}, with the antenna diodes left out
# of the loads. The slews are read before any edit. Run r21's revision B left one such net,
# u_accum/net34369, a drive-4 buffer beside its driver feeding one operand-select multiplexer in each of
# three accumulator lanes between 378 and 775 um away: 0.84 ns on revision B's extraction before this
# stage, and 1.06 ns after the stage had strengthened its driver, routed it again and put seven antenna
# diodes on it. Nets that cross the die sit wire-limited under revision B's 0.8 ns limit.
proc long_nets {limit margin spacing prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set threshold [expr {$limit * (1.0 - $margin / 100.0)}]
  set reach [expr {$spacing * $dbu}]
  set items {}
  set report [open [file join $::reports ${prefix}_long_nets.txt] w]
  puts $report [format "%-60s %8s %8s %6s" net slew reach loads]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set loads {}
    set far 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lappend loads $iterm
      lassign [$iterm getAvgXY] found lx ly
      set far [expr {max($far, abs($lx - $dx) + abs($ly - $dy))}]
    }
    if {$far <= $reach} {
      continue
    }
    set worst 0.0
    foreach iterm $loads {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [sta::find_pin $name]
      if {$pin eq "" || $pin eq "NULL"} {
        error "long_nets: the timer has no pin $name"
      }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $threshold} {
      lappend items [list $driver $loads]
      puts $report [format "%-60s %8.3f %8.0f %6d" [$net getName] $worst [expr {$far / $dbu}] [llength $loads]]
    }
  }
  close $report
  puts "$prefix: [llength $items] nets longer than $spacing um within $margin% of the $limit ns limit"
  return $items
}

# Give each load of the nets that long_nets returned that lies more than spacing um from the net's present
# driver a chain of repeaters at most spacing um apart on the straight line to it, and put each antenna
# diode of the net on the net of the load nearest to it. Return the number of repeaters.
proc repeat_long_nets {items spacing prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set width [$master getWidth]
  set height [$master getHeight]
  set core [$block getCoreArea]
  set report [open [file join $::reports ${prefix}_long_nets.txt] a]
  set count 0
  set index 0
  foreach item $items {
    lassign $item original loads
    # The loads' net now, which a strengthening before this may have moved behind a new buffer
    set net [[lindex $loads 0] getNet]
    set driver [net_driver $net]
    if {$driver eq "" || [[$driver getInst] isDoNotTouch]} {
      puts $report "  [$net getName]: left, no single driver that may change"
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    # Each sink, a load or a chain's first repeater, with the place of what it stands for
    set sinks {}
    foreach load $loads {
      if {[$load getNet] ne $net} {
        continue
      }
      lassign [[$load getInst] getLocation] lx ly
      set length [expr {double(abs($lx - $dx) + abs($ly - $dy)) / $dbu}]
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
        set fraction [expr {double($i + 1) / ($repeaters + 1)}]
        set x [expr {round($dx + ($lx - $dx) * $fraction)}]
        set y [expr {round($dy + ($ly - $dy) * $fraction)}]
        lassign [outside_memories $x $y $width $height] x y
        set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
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
    incr index
  }
  close $report
  puts "$prefix: $count repeaters on $index long nets"
  estimate_parasitics -placement
  return $count
}

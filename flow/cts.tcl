# Clock tree and timing repair

source flow/load.tcl
source flow/corners.tcl
source flow/sdc_guard.tcl
read_db $build/place.odb
read_corners
set_parasitics {slow fast}
read_flow_constraints
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the edge-triggered clock pins of each domain, memories included, and the memory clock pins on a net
proc count_clock_sinks {} {
  set counts {}
  foreach clock {clk bf_clk} {
    dict set counts $clock [llength [all_registers -clock $clock -edge_triggered -clock_pins]]
  }
  dict set counts memory [llength [memory_clock_pins]]
  return $counts
}
set sinks_before [count_clock_sinks]
puts "cts: clock sinks before the tree $sinks_before"

# Take the memory clock pins off their nets, so that the tree builder balances registers only
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set clock [get_name [lindex [get_property [sta::find_pin [$iterm getName /]] clocks] 0]]
      lappend memory_pins [list $iterm [$iterm getNet] $clock]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $memory_pins] memory clock pins held back"

# Return the clock at a pin or port and its arrival there at the slow corner, in seconds
proc slow_arrival {name} {
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
  set clock [lindex [dict keys $arrival] 0]
  return [list $clock [dict get $arrival $clock slow]]
}

# Cut the core into regions, give each region a driver and a copy of every clock gate that it needs, and
# feed the drivers from the clk pin through a trunk, a spine at the centre and branches of equal delay
source flow/clock_distribution.tcl

# Build the trees below the taps and gates, with at most 8 sinks a leaf, the kit's fanout limit, and bf_clk's.
# Buffers stand 450 um apart on the trunks, because at 100 um the tree took 17 levels and 3 ns.
# Clock gates are grouped within 250 um, because the default of 1,569 um left gates up to 1,100 um from
# their tree buffer in trial t2, on wires that the router took round the memories.
set tree_nets [concat $tap_nets [lmap gate $gates {[$gate findITerm GCLK] getNet}] [concat {*}[dict values $copy_nets]]]
clock_tree_synthesis -clk_nets "[join [lmap net $tree_nets {$net getName}]] bf_clk" \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 250 \
  -distance_between_buffers 450 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -apply_ndr none -dont_use_dummy_load -repair_clock_nets

# Move each gate's first tree buffer beside the gate, so that the gate's weak output drives no long wire.
# In trial t2 u_wproj's gate stood 176 um from its first buffer and took 0.70 ns at 0.82 ns slew.
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
    continue
  }
  set buffer [lindex $loads 0]
  lassign [$inst getLocation] x y
  lassign [$buffer getLocation] buffer_x buffer_y
  if {abs($x - $buffer_x) + abs($y - $buffer_y) > 40 * $dbu} {
    puts [format "cts: moved %s %.0f um to its gate" [$buffer getName] \
      [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]]
    $buffer setLocation $x $y
  }
}

# Split clock nets over the kit's fanout limit of 8 into groups by position, each behind a buffer.
# The tree builder left bf_clk's root with 32 loads, because its buffers stand far apart.
proc split_clock_fanout {limit buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $x $y [$iterm getName /]]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set sorted [lsort -integer -index 0 $loads]
    for {set start 0} {$start < [llength $sorted]} {incr start $size} {
      set group [lrange $sorted $start [expr {$start + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]) / $dbu}]
      # Pass pin objects: a list of names doubles the escapes in tree cell names (STA-0363)
      insert_buffer -buffer_cell $buffer -load_pins [lmap load $group {get_pins [lindex $load 2]}] \
        -buffer_name clock_split_buffer_$count -net_name clock_split_net_$count -location [list $x $y]
      incr count
    }
  }
  return $count
}
puts "cts: [split_clock_fanout 8 sg13g2_buf_16] buffers split clock nets over fanout 8"

# Legalize the trees
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the gates and taps that start the trees below a driver's net
proc tree_roots {net} {
  set roots {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[string match sg13g2_slgcp* [[$inst getMaster] getName]] || [string match clock_region_tap_* [$inst getName]]} {
        lappend roots $inst
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $roots
}

# Return the mean slow arrival at the register clock pins below a net, through buffers only
proc mean_register_arrival {net} {
  set sum 0.0
  set count 0
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      } else {
        set sum [expr {$sum + [lindex [slow_arrival [$iterm getName /]] 1]}]
        incr count
      }
    }
  }
  return [expr {$sum / $count}]
}

# Delay the faster trees, so that every tree's mean register arrival meets the slowest tree's.
# The pads stand at the input of the gate or tap that starts a tree. Each pass adds the pads that the
# shortfall calls for at the pad delay seen so far, overshooting by at most a quarter of a pad, so that
# the slowest tree stays the latest.
set tree_starts {}
foreach driver $drivers {
  if {$driver ne ""} {
    foreach root [tree_roots [[[lindex $driver 2] findITerm X] getNet]] {
      set output [expr {[string match sg13g2_slgcp* [[$root getMaster] getName]] ? "GCLK" : "X"}]
      set input [expr {$output eq "GCLK" ? "CLK" : "A"}]
      lappend tree_starts [list $root $input [[$root findITerm $output] getNet]]
    }
  }
}
set pad_cell sg13g2_buf_4
set pad_delay 0.12e-9
set means [lmap start $tree_starts {mean_register_arrival [lindex $start 2]}]
set slowest [tcl::mathfunc::max {*}$means]
set pads 0
for {set pass 0} {$pass < 4} {incr pass} {
  set added {}
  foreach start $tree_starts mean $means {
    lassign $start root input
    set count [expr {max(0, int(($slowest - $mean) / $pad_delay + 0.25))}]
    lassign [$root getLocation] x y
    for {set pad 0} {$pad < $count} {incr pad} {
      insert_buffer -buffer_cell $pad_cell -load_pins [get_pins [$root getName]/$input] -buffer_name clock_tree_pad_$pads \
        -net_name clock_tree_pad_net_$pads -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr pads
    }
    lappend added $count
  }
  if {[tcl::mathop::+ {*}$added] == 0} {
    break
  }
  estimate_parasitics -placement
  set before $means
  set means [lmap start $tree_starts {mean_register_arrival [lindex $start 2]}]
  set gain 0.0
  foreach old $before new $means count $added {
    set gain [expr {$gain + $new - $old}]
  }
  set pad_delay [expr {max(0.05e-9, $gain / [tcl::mathop::+ {*}$added])}]
  puts [format "cts: balance pass %d, %d pads of %.3f ns, trees %.3f to %.3f ns against %.3f ns" $pass \
    [tcl::mathop::+ {*}$added] [expr {$pad_delay * 1e9}] [expr {[tcl::mathfunc::min {*}$means] * 1e9}] \
    [expr {[tcl::mathfunc::max {*}$means] * 1e9}] [expr {$slowest * 1e9}]]
}
detailed_placement
estimate_parasitics -placement

# Return the tree nets below a net, each with the slow arrival at its driver and the driver's location
proc tree_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] ok x y
      lappend found [list $net [lindex [slow_arrival [$bterm getName]] 1] $x $y]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        lassign [$inst getLocation] x y
        lappend found [list $net [lindex [slow_arrival [$iterm getName /]] 1] $x $y]
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# Return the candidate whose estimated arrival at the pin is nearest the target.
# The estimate is the driver's arrival, the buffer's own delay and wire_delay for each um from driver to pin.
set wire_delay 0.2e-12
proc pick_net {candidates target buffer_delay x y} {
  global wire_delay dbu
  set best {}
  set best_error 1.0
  foreach candidate $candidates {
    lassign $candidate net arrival net_x net_y
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
    set error [expr {abs($arrival + $buffer_delay + $wire_delay * $distance - $target)}]
    if {$error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  return $best
}

# Return the tree nets that may feed a memory clock pin: the ungated nets below its region's driver for clk
# and for a clock gated from clk, and the whole tree otherwise. Nets that already have 8 loads are left
# out, so that the feed breaks no fanout limit.
proc memory_candidates {root x y} {
  global clock_net drivers
  set start $root
  if {$root eq $clock_net || [memory_gate $root] ne ""} {
    set start [[[lindex $drivers [region_of $x $y] 2] findITerm X] getNet]
  }
  set candidates {}
  foreach candidate [tree_nets $start] {
    set loads 0
    foreach iterm [[lindex $candidate 0] getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads < 8} {
      lappend candidates $candidate
    }
  }
  return $candidates
}

# Return the clock gate that drives a net, or an empty string
proc memory_gate {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_slgcp* [[[$driver getInst] getMaster] getName]]} {
    return [$driver getInst]
  }
  return ""
}

# Group the memory clock pins into feeds: a pin on clk or bf_clk alone, and the pins on a clock gate's net
# together, behind that original gate, which the distribution kept for them
set feeds {}
set gated {}
set gated_clock {}
foreach entry $memory_pins {
  lassign $entry iterm root clock
  set gate [memory_gate $root]
  if {$gate eq ""} {
    lappend feeds [list [list $iterm] $root $clock ""]
  } else {
    dict lappend gated $root $iterm
    dict set gated_clock $root $clock
  }
}
dict for {root pins} $gated {
  lappend feeds [list $pins $root [dict get $gated_clock $root] [memory_gate $root]]
}

# Hang each feed on a feed buffer and a pin buffer at every pin, fed from the tree net whose arrival puts the
# pins memory_lead ahead of their domain's register mean. The lead takes most of the macros' input hold away.
# The feed buffer stands at the net's driver and the pin buffers at the macro pins. With one buffer at the
# driver, its long wire gave 0.54 ns of slew at the fast corner against the macros' 0.38 ns limit, and
# with one buffer at the pin, the long wire on the tree net delayed its registers by up to 1 ns.
# A gated feed has its gate and a buffer beside it between the feed buffer and the pin buffers, amid its
# pins. The gate must be the original: in run r13 sign-off's equiv check found no partner for a copy whose
# tree clocked u_ram_a and u_ram_v, and failed their clock pins.
set memory_lead 0.3e-9
set memory_buffer sg13g2_buf_8
set hung {}
foreach feed $feeds {
  lassign $feed pins root clock gate
  set target [expr {[mean_clock_arrival $clock slow] * 1e-9 - $memory_lead}]
  set places [lmap iterm $pins {lrange [$iterm getAvgXY] 1 2}]
  set x [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places]))}]
  set candidates [memory_candidates $root $x $y]
  set choice [pick_net $candidates $target [expr {$gate eq "" ? 0.3e-9 : 0.7e-9}] $x $y]
  lappend hung [list $pins $candidates $target $x $y $choice $gate]
}
foreach entry $hung {
  lassign $entry pins candidates target x y choice gate
  set net [lindex $choice 0]
  foreach iterm $pins {
    $iterm connect [expr {$gate eq "" ? $net : [[$gate findITerm GCLK] getNet]}]
  }
  if {$gate ne ""} {
    [$gate findITerm CLK] connect $net
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }
}
estimate_parasitics -placement
set index 0
set feed_buffers {}
foreach entry $hung {
  lassign $entry pins candidates target x y choice gate
  lassign $choice net arrival net_x net_y
  set pin_buffers {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] ok pin_x pin_y
    insert_buffer -buffer_cell $memory_buffer -load_pins [get_pins [$iterm getName /]] -buffer_name memory_clock_buffer_$index \
      -net_name memory_clock_$index -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
    lappend pin_buffers [[[$iterm getNet] getFirstOutput] getInst]
    incr index
  }
  if {$gate eq ""} {
    set sink [lindex $pin_buffers 0]
    set input A
  } else {
    # Drive the pin buffers from a buffer beside the gate, because the gate's one size is too weak for
    # the wires to two macros
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap buffer $pin_buffers {get_pins [$buffer getName]/A}] \
      -buffer_name memory_clock_gate_buffer_$index -net_name memory_clock_gated_$index \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr index
    set sink $gate
    set input CLK
  }
  insert_buffer -buffer_cell $memory_buffer -load_pins [get_pins [$sink getName]/$input] -buffer_name memory_clock_feed_$index \
    -net_name memory_feed_$index -location [list [expr {double($net_x) / $dbu}] [expr {double($net_y) / $dbu}]]
  lappend feed_buffers [[[[$sink findITerm $input] getNet] getFirstOutput] getInst]
  incr index
}
estimate_parasitics -placement

# Move each feed buffer twice more, now that the delay behind it is known
for {set pass 0} {$pass < 2} {incr pass} {
  set moves {}
  foreach entry $hung feed $feed_buffers {
    lassign $entry pins candidates target x y
    set driver [lsearch -inline -index 0 $candidates [[$feed findITerm A] getNet]]
    lassign $driver net arrival net_x net_y
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
    set pin_arrival [expr {[tcl::mathop::+ {*}[lmap iterm $pins {lindex [slow_arrival [$iterm getName /]] 1}]] / [llength $pins]}]
    set buffer_delay [expr {$pin_arrival - $arrival - $wire_delay * $distance}]
    lappend moves [list $feed [pick_net $candidates $target $buffer_delay $x $y]]
  }
  set moved 0
  foreach move $moves {
    lassign $move feed choice
    lassign $choice net arrival net_x net_y
    set input [$feed findITerm A]
    if {$net ne [$input getNet]} {
      $input disconnect
      $input connect $net
      $feed setLocation $net_x $net_y
      incr moved
    }
  }
  estimate_parasitics -placement
  puts "cts: pass $pass moved $moved memory clock feed buffers"
}

# Check that every gate copy shares its original's enables
foreach inst [$block getInsts] {
  if {[regexp {^(.*)_(copy|memory)_\d+$} [$inst getName] -> name] && [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    set gate [$block findInst $name]
    foreach pin {GATE SCE} {
      if {[[$inst findITerm $pin] getNet] ne [[$gate findITerm $pin] getNet]} {
        error "cts: [$inst getName]/$pin is not on [$gate getName]'s net"
      }
    }
  }
}

# Legalize the memory clock buffers
detailed_placement
estimate_parasitics -placement
report_clock_tree cts_tree

# Count port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_corners cts_tree

# Repair setup, then hold with a margin at both corners, which brings the macros' slow-corner hold into view
repair_timing -setup -repair_tns 100 -verbose
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set hold_margin 0.05
repair_timing -hold -hold_margin $hold_margin -verbose

# Count the cells that hold repair added
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set master [$inst getMaster]
    incr hold_cells
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# Split again any clock net that the memory buffers or repair took over the fanout limit
puts "cts: [split_clock_fanout 8 sg13g2_buf_16] buffers split clock nets over fanout 8"

# Buffer clock wires that legalization and repair stretched, because in run r1 seven registers hung on a
# trunk net 300 um from its buffer had 375 ps of clock slew
detailed_placement
estimate_parasitics -placement
repair_clock_nets

# Legalize and report
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_clock_tree cts
report_corners cts
report_size cts
set cell_area [lindex [regexp -inline {, (\d+) um2} [exec cat $reports/cts_size.txt]] 1]
set handle [open $reports/cts_hold.txt w]
puts $handle "hold cells $hold_cells, [format %.0f $hold_area] um2, [format %.2f [expr {100.0 * $hold_area / $cell_area}]]% of cell area"
close $handle
puts "cts: [exec cat $reports/cts_hold.txt]"

# Check that every sink kept its clock
set sinks_after [count_clock_sinks]
puts "cts: clock sinks after the tree $sinks_after"
if {$sinks_after ne $sinks_before} {
  error "cts: clock sinks changed from $sinks_before to $sinks_after"
}

write_db $build/cts.odb

# Clock distribution of clk

# Read the core and the macros
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set centre_x [expr {($core_left + $core_right) / 2}]
set centre_y [expr {($core_bottom + $core_top) / 2}]
set halo [expr {round($macro_halo * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [string map {/u_macro {}} [$inst getName]]]
  }
}

# Group the macros into columns by their x extents
set columns {}
foreach box [lsort -integer -index 0 $macro_boxes] {
  lassign $box left bottom right top
  if {[llength $columns] > 0 && $left < [lindex $columns end 1]} {
    lassign [lindex $columns end] column_left column_right boxes
    lset columns end [list $column_left [expr {max($column_right, $right)}] [concat $boxes [list $box]]]
  } else {
    lappend columns [list $left $right [list $box]]
  }
}

# Give a strip too narrow for a tree of its own to its column (the 20 um east of the east column)
set narrowest_strip [expr {60 * $dbu}]
if {[lindex $columns 0 0] - $core_left < $narrowest_strip} {
  lset columns 0 0 $core_left
}
if {$core_right - [lindex $columns end 1] < $narrowest_strip} {
  lset columns end 1 $core_right
}
set strips {}
set edge $core_left
foreach column $columns {
  if {[lindex $column 0] > $edge} {
    lappend strips [list $edge [lindex $column 0]]
  }
  set edge [lindex $column 1]
}
if {$core_right > $edge} {
  lappend strips [list $edge $core_right]
}

# Make the regions: each strip in two halves, split at the spine, and each band of a column between its
# macros, below them and above them. Macros closer than band_gap stack without a band between them.
set band_gap [expr {30 * $dbu}]
set regions {}
set index 0
set strip_names {}
foreach strip $strips {
  lassign $strip left right
  if {$index == 0} {
    set name "west strip"
  } elseif {$right == $core_right} {
    set name "east strip"
  } else {
    set name "gap $index"
  }
  lappend strip_names $name
  lappend regions [dict create name "$name, south half" left $left right $right bottom $core_bottom top $centre_y \
    kind strip strip $index]
  lappend regions [dict create name "$name, north half" left $left right $right bottom $centre_y top $core_top \
    kind strip strip $index]
  incr index
}
set index 0
foreach column $columns {
  lassign $column left right boxes
  set stacks {}
  foreach box [lsort -integer -index 1 $boxes] {
    lassign $box box_left bottom box_right top name
    if {[llength $stacks] > 0 && $bottom - [lindex $stacks end 1] < $band_gap} {
      lassign [lindex $stacks end] stack_bottom stack_top lower upper
      lset stacks end [list $stack_bottom [expr {max($stack_top, $top)}] $lower $name]
    } else {
      lappend stacks [list $bottom $top $name $name]
    }
  }
  set below $core_bottom
  set below_name ""
  foreach stack $stacks {
    lassign $stack bottom top lower upper
    if {$bottom - $below >= $band_gap} {
      set name [expr {$below_name eq "" ? "below $lower" : "between $below_name and $lower"}]
      lappend regions [dict create name $name left $left right $right bottom $below top $bottom kind band column $index \
        band_bottom $below band_top $bottom]
    }
    set below $top
    set below_name $upper
  }
  if {$core_top - $below >= $band_gap} {
    lappend regions [dict create name "above $below_name" left $left right $right bottom $below top $core_top \
      kind band column $index band_bottom $below band_top $core_top]
  }
  incr index
}

# Return the region of a point: the strip half, or the column band that holds it or lies nearest
proc region_of {x y} {
  global regions
  set best -1
  set best_distance 0
  set index 0
  foreach region $regions {
    dict with region {
      if {$x >= $left && $x < $right} {
        set distance [expr {$y < $bottom ? $bottom - $y : ($y >= $top ? $y - $top + 1 : 0)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
    }
    incr index
  }
  return $best
}

# Return the mean point of a list of {x y ...} entries and the entry nearest it, which is a legal place
proc nearest_to_centre {entries} {
  set x [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]] / double([llength $entries])}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / double([llength $entries])}]
  set nearest [lindex [lsort -real -index end [lmap entry $entries \
    {list {*}[lrange $entry 0 1] [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]}]] 0]
  return [lrange $nearest 0 1]
}

# Find clk's clock gates and the places of its register clock pins, gated or not
set clock_net [$block findNet clk]
set gates {}
set points {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$sink isInputSignal]} {
        lassign [$sink getAvgXY] ok x y
        lappend points [list $x $y]
      }
    }
    lappend gates $inst
  } else {
    lassign [$iterm getAvgXY] ok x y
    lappend points [list $x $y]
  }
}

# Cut a region in two across its longer side while it holds more than region_registers registers, because
# a large tree is deeper and slower than the others, and every tree is padded to the slowest. Cut a strip
# region taller than strip_height too, because in trials k4 and k6 the tree builder's upright nets of 600
# to 800 um in the crowded west strip took detours of 2,100 to 3,200 um at global route.
set region_registers 600
set strip_height [expr {500 * $dbu}]
for {set pass 0} {$pass < 4} {incr pass} {
  set registers [lrepeat [llength $regions] 0]
  foreach point $points {
    set region [region_of {*}$point]
    lset registers $region [expr {[lindex $registers $region] + 1}]
  }
  set cut {}
  foreach region $regions count $registers {
    set tall [expr {[dict get $region kind] eq "strip" && [dict get $region top] - [dict get $region bottom] > $strip_height}]
    if {$count <= $region_registers && !$tall} {
      lappend cut $region
      continue
    }
    dict with region {}
    if {$right - $left >= $top - $bottom} {
      set middle [expr {($left + $right) / 2}]
      lappend cut [dict replace $region name "$name, west part" right $middle]
      lappend cut [dict replace $region name "$name, east part" left $middle]
    } else {
      set middle [expr {($bottom + $top) / 2}]
      lappend cut [dict replace $region name "$name, lower part" top $middle]
      lappend cut [dict replace $region name "$name, upper part" bottom $middle]
    }
  }
  if {[llength $cut] == [llength $regions]} {
    break
  }
  set regions $cut
}

# Sort the clock pins on clk into regions
set region_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && ![string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
    lassign [$iterm getAvgXY] ok x y
    dict lappend region_sinks [region_of $x $y] [list $x $y $iterm]
  }
}

# Give each gate a copy in every region that holds its registers, placed amid them. The original serves its
# largest group, or only its memories where it clocks some: sign-off's equiv check pairs a memory clock pin
# with the original gate alone (run r13).
set memory_roots [lmap entry $memory_pins {lindex $entry 1}]
set copy_nets {}
foreach gate $gates {
  set master [$gate getMaster]
  set output [[$gate findITerm GCLK] getNet]
  set keeps_memories [expr {[lsearch -exact $memory_roots $output] >= 0}]
  set groups {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      dict lappend groups [region_of $x $y] [list $x $y $iterm]
    }
  }
  set order [lsort -integer -decreasing -index 1 [lmap {region group} $groups {list $region [llength $group]}]]
  set copy_index [expr {$keeps_memories ? 1 : 0}]
  foreach entry $order {
    set region [lindex $entry 0]
    set group [dict get $groups $region]
    if {$copy_index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $master "[$gate getName]_copy_$copy_index"]
      [$gate getModule] addInst $copy
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_copy_$copy_index"]
      $net setSigType [$output getSigType]
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      dict lappend copy_nets [$output getName] $net
    }
    lassign [nearest_to_centre $group] x y
    $copy setOrient R0
    $copy setLocation [expr {round($x) - [$master getWidth] / 2}] [expr {round($y) - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    dict lappend region_sinks $region [list $x $y [$copy findITerm CLK]]
    incr copy_index
  }
}
puts "cts: [llength [concat {*}[dict values $copy_nets]]] clock gate copies for [llength $gates] gates"

# Check that every copy shares its original's inputs
foreach gate $gates {
  for {set copy_index 1} {[set copy [$block findInst "[$gate getName]_copy_$copy_index"]] ne "NULL"} {incr copy_index} {
    foreach pin {CLK GATE SCE} {
      if {[[$copy findITerm $pin] getNet] ne [[$gate findITerm $pin] getNet]} {
        error "cts: [$copy getName]/$pin is not on the original's net"
      }
    }
  }
}

# Take the originals kept for memories off the clock until the memories hang on them
foreach gate $gates {
  if {[lsearch -exact $memory_roots [[$gate findITerm GCLK] getNet]] >= 0} {
    [$gate findITerm CLK] disconnect
  }
}

# Add a buffer centred on a point, between two nets
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
proc add_buffer {name x y input output} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation [expr {round($x) - [$buffer_master getWidth] / 2}] [expr {round($y) - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  return $buffer
}

# Return a new clock net
proc add_clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Put a driver amid each region's sinks, on a net of its own, and the region's ungated registers behind a
# tap buffer amid them. Every tree below a driver then starts at one cell, a gate or the tap, whose input
# can be delayed to balance it against the others. Where the gates and the tap are more than the kit's
# fanout limit of 8, the gates are fed in groups of up to 8 through buffers of their own.
set tap_nets {}
set drivers {}
set index 0
foreach region $regions {
  if {![dict exists $region_sinks $index]} {
    puts "cts: region [dict get $region name] holds no clock sink"
    lappend drivers {}
    incr index
    continue
  }
  set sinks [dict get $region_sinks $index]
  set net [add_clock_net clock_region_$index]
  set registers {}
  set gate_sinks {}
  foreach sink $sinks {
    set iterm [lindex $sink 2]
    $iterm disconnect
    if {[string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
      lappend gate_sinks $sink
    } else {
      lappend registers $sink
    }
  }
  if {[llength $registers] > 0} {
    set tap_net [add_clock_net clock_region_${index}_registers]
    foreach sink $registers {
      [lindex $sink 2] connect $tap_net
    }
    lassign [nearest_to_centre $registers] x y
    add_buffer clock_region_tap_$index $x $y $net $tap_net
    lappend tap_nets $tap_net
  }
  if {[llength $gate_sinks] + ([llength $registers] > 0) <= 8} {
    foreach sink $gate_sinks {
      [lindex $sink 2] connect $net
    }
  } else {
    set groups [expr {([llength $gate_sinks] + 7) / 8}]
    set size [expr {([llength $gate_sinks] + $groups - 1) / $groups}]
    set sorted [lsort -integer -index 1 $gate_sinks]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set feed_net [add_clock_net clock_region_${index}_gates_$group]
      foreach sink $members {
        [lindex $sink 2] connect $feed_net
      }
      lassign [nearest_to_centre $members] x y
      add_buffer clock_region_feed_${index}_$group $x $y $net $feed_net
    }
  }
  lassign [nearest_to_centre $sinks] x y
  set driver [add_buffer clock_region_driver_$index $x $y $clock_net $net]
  lappend drivers [list $x $y $driver]
  incr index
}

# Return the reach of a route, a list of points: its length with each upright um counted weight times
proc route_reach {route {weight 1.0}} {
  set reach 0
  foreach from [lrange $route 0 end-1] to [lrange $route 1 end] {
    set reach [expr {$reach + abs([lindex $to 0] - [lindex $from 0]) + $weight * abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $reach
}

# Return the point at a reach along a route
proc route_point {route reach weight} {
  foreach from [lrange $route 0 end-1] to [lrange $route 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set step [expr {abs($x1 - $x0) + $weight * abs($y1 - $y0)}]
    if {$reach <= $step && $step > 0} {
      set share [expr {double($reach) / $step}]
      return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set reach [expr {$reach - $step}]
  }
  return [lindex $route end]
}

# Return the point nearest a reach along a route that lies clear of every macro and its halo.
# A buffer left on a macro would be legalized beside it, and its wires would have to cross the macro upright.
proc clear_point {route reach weight} {
  global macro_boxes halo dbu
  set total [route_reach $route $weight]
  set margin [expr {$halo + 10 * $dbu}]
  for {set shift 0} {$shift <= $total} {incr shift [expr {5 * $dbu}]} {
    foreach try [list [expr {$reach - $shift}] [expr {$reach + $shift}]] {
      if {$try < 0 || $try > $total} {
        continue
      }
      lassign [route_point $route $try $weight] x y
      set clear 1
      foreach box $macro_boxes {
        lassign $box left bottom right top
        if {$x > $left - $margin && $x < $right + $margin && $y > $bottom - $margin && $y < $top + $margin} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [list $x $y]
      }
    }
  }
  error "cts: no place clear of the macros along a clock route"
}

# Return the strip beside a column on the centre's side, or the strip nearer x for the centre column
proc rib_strip {column x} {
  global columns strips centre_x
  lassign [lindex $columns $column] left right
  set west -1
  set east -1
  set index 0
  foreach strip $strips {
    if {[lindex $strip 1] == $left} {
      set west $index
    }
    if {[lindex $strip 0] == $right} {
      set east $index
    }
    incr index
  }
  if {$right <= $centre_x && $east >= 0} {
    return $east
  }
  if {$left >= $centre_x && $west >= 0} {
    return $west
  }
  if {$west < 0} {
    return $east
  }
  if {$east < 0 || abs($x - [tcl::mathop::+ {*}[lindex $strips $west]] / 2) <= abs($x - [tcl::mathop::+ {*}[lindex $strips $east]] / 2)} {
    return $west
  }
  return $east
}

# Choose the strip of each branch's upright leg: a strip region's own strip, or the strip beside a band's
# column. A region of the band that holds the centre is reached along the band itself, with no strip.
set centre_band [dict filter [lindex $regions [region_of $centre_x $centre_y]] key column band_bottom]
set leg_strips {}
foreach region $regions driver $drivers {
  if {$driver eq "" || ([dict get $region kind] eq "band" && [dict filter $region key column band_bottom] eq $centre_band)} {
    lappend leg_strips -1
  } elseif {[dict get $region kind] eq "strip"} {
    lappend leg_strips [dict get $region strip]
  } else {
    lappend leg_strips [rib_strip [dict get $region column] [lindex $driver 0]]
  }
}

# Find the strip west of the centre, which takes the trunk's upright leg
set trunk_strip -1
set index 0
foreach strip $strips {
  if {[lindex $strip 1] <= $centre_x} {
    set trunk_strip $index
  }
  incr index
}

# Spread the upright legs that share a strip evenly across its width, the trunk's first. In trial k4 nine
# legs shared one column of routing cells in gap 1, and the global router took one of them round a
# 2,800 um detour.
set leg_x {}
set index 0
foreach strip $strips {
  lassign $strip left right
  set legs [expr {$index == $trunk_strip ? "trunk" : ""}]
  set number 0
  foreach leg_strip $leg_strips {
    if {$leg_strip == $index} {
      lappend legs $number
    }
    incr number
  }
  set count 0
  foreach leg $legs {
    dict set leg_x $leg [expr {round($left + ($right - $left) * ($count + 0.5) / [llength $legs])}]
    incr count
  }
  incr index
}

# Route each region's branch from the centre: along the spine at mid-height, up or down its leg, and
# across to the driver. Every upright leg stays in a strip or in the region's own band, because Metal4
# cannot cross a macro, and the runs across the columns cross the macros on Metal5.
set routes {}
set index 0
foreach driver $drivers leg_strip $leg_strips {
  if {$driver eq ""} {
    lappend routes {}
  } else {
    lassign $driver x y
    set leg [expr {$leg_strip < 0 ? $x : [dict get $leg_x $index]}]
    lappend routes [list [list $centre_x $centre_y] [list $leg $centre_y] [list $leg $y] [list $x $y]]
  }
  incr index
}

# Give every branch the same number of stages, each at most stage_length long across the macros and
# upright_length long upright. The strips are crowded at mid-height, and in trial k3 the global router took
# two upright stages of 510 and 616 um round detours of about 2,000 um.
set stage_length [expr {700 * $dbu}]
set upright_length [expr {450 * $dbu}]
set upright_weight [expr {double($stage_length) / $upright_length}]
set longest [tcl::mathfunc::max {*}[lmap route $routes {expr {$route eq "" ? 0 : [route_reach $route $upright_weight]}}]]
set branch_stages [expr {max(1, int(ceil(double($longest) / $stage_length)))}]
puts "cts: branches of $branch_stages stages"

# Route the trunk from the clk pin along its row to its strip, and down that strip to the spine
set pin [lindex [$clock_net getBTerms] 0]
lassign [$pin getFirstPinLocation] ok pin_x pin_y
set pin_x [expr {max($pin_x, $core_left)}]
set trunk_x [expr {$trunk_strip < 0 ? $centre_x : [dict get $leg_x trunk]}]
set trunk [list [list $pin_x $pin_y] [list $trunk_x $pin_y] [list $trunk_x $centre_y] [list $centre_x $centre_y]]
set trunk_stages [expr {max(1, int(ceil(double([route_reach $trunk $upright_weight]) / $stage_length)))}]

# Buffer the trunk: one buffer at the pin, evenly spaced buffers, and the spine's root at the centre
set input $clock_net
for {set stage 0} {$stage <= $trunk_stages} {incr stage} {
  lassign [clear_point $trunk [expr {[route_reach $trunk $upright_weight] * $stage / $trunk_stages}] \
    $upright_weight] x y
  set output [add_clock_net clock_trunk_$stage]
  add_buffer clock_trunk_buffer_$stage $x $y $input $output
  set input $output
}
set spine_root $input

# Spread the branches over spine buffers at the centre, at most spine_fanout each, in order of direction
set spine_fanout 7
set order {}
set index 0
foreach route $routes {
  if {$route ne ""} {
    lappend order [list $index [lindex $route 1 0] [lindex $route end 1]]
  }
  incr index
}
set order [lsort -real -index 1 [lsort -real -index 2 $order]]
set spine_count [expr {([llength $order] + $spine_fanout - 1) / $spine_fanout}]
set spine_nets {}
for {set spine 0} {$spine < $spine_count} {incr spine} {
  set net [add_clock_net clock_spine_$spine]
  add_buffer clock_spine_buffer_$spine $centre_x $centre_y $spine_root $net
  lappend spine_nets $net
}

# Buffer each branch in equal stages from its spine buffer to its region's driver
set position 0
foreach entry $order {
  set index [lindex $entry 0]
  set route [lindex $routes $index]
  set input [lindex $spine_nets [expr {$position * $spine_count / [llength $order]}]]
  for {set stage 1} {$stage < $branch_stages} {incr stage} {
    lassign [clear_point $route [expr {[route_reach $route $upright_weight] * $stage / $branch_stages}] \
      $upright_weight] x y
    set output [add_clock_net clock_branch_${index}_$stage]
    add_buffer clock_branch_buffer_${index}_$stage $x $y $input $output
    set input $output
  }
  set driver [lindex $drivers $index 2]
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $input
  incr position
}

# Legalize the new cells
global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Pad the near drivers, so that every driver's arrival is within driver_spread of the latest. The branches
# have equal stages, but a stage that drives a long wire is slower than one beside its load. Each pad is a
# buffer beside the driver, and each pass adds the pads that the shortfall calls for at the pad delay seen
# so far.
set driver_spread 0.1e-9
set pad_delay 0.12e-9
set branch_pads 0
set arrivals [lmap driver $drivers {expr {$driver eq "" ? "" : [lindex [slow_arrival [[lindex $driver 2] getName]/A] 1]}}]
for {set pass 0} {$pass < 4} {incr pass} {
  set latest [tcl::mathfunc::max {*}[lsearch -all -inline -not $arrivals {}]]
  set added {}
  foreach driver $drivers arrival $arrivals {
    if {$driver eq "" || $latest - $arrival <= $driver_spread} {
      lappend added 0
      continue
    }
    lassign $driver x y inst
    set count [expr {max(1, round(($latest - $arrival - $driver_spread / 2) / $pad_delay))}]
    for {set pad 0} {$pad < $count} {incr pad} {
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins [$inst getName]/A] \
        -buffer_name clock_branch_pad_$branch_pads -net_name clock_branch_pad_net_$branch_pads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr branch_pads
    }
    lappend added $count
  }
  if {[tcl::mathop::+ {*}$added] == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set before $arrivals
  set arrivals [lmap driver $drivers {expr {$driver eq "" ? "" : [lindex [slow_arrival [[lindex $driver 2] getName]/A] 1]}}]
  set gain 0.0
  foreach old $before new $arrivals count $added {
    if {$count > 0} {
      set gain [expr {$gain + $new - $old}]
    }
  }
  set pad_delay [expr {max(0.05e-9, $gain / [tcl::mathop::+ {*}$added])}]
  puts [format "cts: driver pass %d, %d pads of %.3f ns" $pass [tcl::mathop::+ {*}$added] [expr {$pad_delay * 1e9}]]
}

# Report each region's sinks, branch and driver arrival
set index 0
foreach region $regions route $routes leg_strip $leg_strips driver $drivers {
  if {$driver ne ""} {
    set leg [expr {$leg_strip < 0 ? "its band" : [lindex $strip_names $leg_strip]}]
    puts [format "cts: region %d, %s: %d clock sinks, branch %.0f um up or down %s, driver at %.3f ns" $index \
      [dict get $region name] [llength [dict get $region_sinks $index]] [expr {double([route_reach $route]) / $dbu}] \
      $leg [expr {[lindex [slow_arrival [[lindex $driver 2] getName]/A] 1] * 1e9}]]
  }
  incr index
}

# Scan chain stitching by placement

# Name the clock port behind a clock net, through the clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate_clock [[$iterm getInst] findITerm CLK]
        if {$gate_clock ne "NULL"} {
          set next [$gate_clock getNet]
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Return the net on a flop's Q, making one if Q was unused
proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# Order units east along the upper half of a stripe and back west along the lower half
proc order_loop {units} {
  set by_y [lsort -real -index 2 $units]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -real -decreasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -real -index 1 [lrange $by_y $half end]]
  return [concat $upper $lower]
}

proc stitch_scan_chains {core_chains} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  # Keep each register that feeds only the next flop's D just ahead of it, so synchronizer stages stay paired
  # A register that feeds a synchronizer in the other domain stays apart, so that no chain mixes clocks.
  array set follower {}
  array set followed {}
  foreach inst $flops {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$next getMaster] getName]] && $next ne $inst
        && [clock_root [[$inst findITerm CLK] getNet]] eq [clock_root [[$next findITerm CLK] getNet]]} {
      set follower($inst) $next
      set followed($next) 1
    }
  }

  # Group runs into units, located at their first flop, and sort them by clock domain
  set units(clk) {}
  set units(bf_clk) {}
  set placed 0
  foreach inst $flops {
    if {[info exists followed($inst)]} {
      continue
    }
    set run [list $inst]
    set seen($inst) 1
    set current $inst
    while {[info exists follower($current)] && ![info exists seen($follower($current))]} {
      set current $follower($current)
      set seen($current) 1
      lappend run $current
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ne "clk" && $root ne "bf_clk"} {
      error "stitch: [$inst getName] is clocked from '$root'"
    }
    lassign [$inst getLocation] x y
    lappend units($root) [list $run $x $y]
    incr placed [llength $run]
  }

  # Fail on a ring of registers without logic, which no chain order can enter
  foreach inst $flops {
    if {![info exists seen($inst)]} {
      error "stitch: [$inst getName] sits in a ring of registers without logic"
    }
  }

  # Cut the core domain into stripes of equal length from north to south, one chain each
  set sorted [lsort -real -decreasing -index 2 $units(clk)]
  set total 0
  foreach unit $sorted {
    incr total [llength [lindex $unit 0]]
  }
  set chains {}
  set stripe {}
  set length 0
  set chain 0
  foreach unit $sorted {
    lappend stripe $unit
    incr length [llength [lindex $unit 0]]
    if {$length >= ($chain + 1) * $total / double($core_chains) && $chain < $core_chains - 1} {
      lappend chains [order_loop $stripe]
      set stripe {}
      incr chain
    }
  }
  lappend chains [order_loop $stripe]
  lappend chains [order_loop $units(bf_clk)]

  # Connect each chain from its scan_in port to its scan_out port
  set index 0
  foreach chain $chains {
    set members {}
    foreach unit $chain {
      set members [concat $members [lindex $unit 0]]
    }
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
    }

    # Replace the tie on scan_out with a buffer from the last flop
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$port_net getITerms] {
      set driver [$iterm getInst]
      if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
        error "stitch: scan_out\[$index\] is driven by [$driver getName], not by a tie cell"
      }
      odb::dbInst_destroy $driver
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    lassign [[lindex $members end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "stitch: chain $index has [llength $members] flops"
    incr index
  }
  puts "stitch: $placed flops in $index chains"
}

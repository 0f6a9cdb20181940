# Corners and stage reports

set fast_libs [list $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach cell $macro_cells {
  lappend fast_libs $kit_ref/sg13g2_sram/lib/${cell}_fast_1p32V_m55C.lib
}

# Read the slow and fast corners, each with the memories' own views
proc read_corners {} {
  global slow_libs fast_libs
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
}

# Read the functional constraints with scan_en left free.
# The shift paths (Q to SCD) are then timed at the core period, so hold repair covers scan shift too.
proc read_flow_constraints {} {
  read_constraints {constraints/func.sdc}
  unset_case_analysis [get_ports scan_en]
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# Write setup and hold slack of each corner, and return the lines
proc report_corners {stage} {
  global reports
  set lines {}
  lappend lines [format "%-6s %10s %10s %8s %10s %10s %8s" corner "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    set setup_tns [sta::total_negative_slack_scene_cmd $scene max]
    set hold_tns [sta::total_negative_slack_scene_cmd $scene min]
    set setup_count [llength [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    set hold_count [llength [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    lappend lines [format "%-6s %10s %10s %8d %10s %10s %8d" $corner [ns $setup] [ns $setup_tns] $setup_count \
      [ns $hold] [ns $hold_tns] $hold_count]
  }
  set handle [open $reports/${stage}_timing.txt w]
  puts $handle [join $lines \n]
  puts $handle ""
  close $handle
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -digits 3 >> $reports/${stage}_timing.txt
    report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 3 >> $reports/${stage}_timing.txt
  }
  foreach line $lines {
    puts "$stage: $line"
  }
  return $lines
}

# Write cell count, cell area and utilization
proc report_size {stage} {
  global reports
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set text "standard cells $cells, [format %.0f $cell_area] um2, utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]%"
  set handle [open $reports/${stage}_size.txt w]
  puts $handle $text
  close $handle
  puts "$stage: $text"
}

# Return the clock pins of every memory, as sta pins
proc memory_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name {A_CLK B_CLK} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend pins [sta::find_pin "[$inst getName]/$name"]
      }
    }
  }
  return $pins
}

# Return the registers that a port reaches or is reached from, by name
proc port_registers {} {
  set skip {clk bf_clk rst_n bf_rst_n scan_en test_mode}
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $skip} {
      lappend inputs $port
    }
  }
  set names {}
  foreach inst [concat [get_fanout -from $inputs -flat -only_cells -endpoints_only] \
                  [get_fanin -to [all_outputs] -flat -only_cells -startpoints_only]] {
    lappend names [get_full_name $inst]
  }
  return [lsort -unique $names]
}

# Write insertion delay and skew of each domain at each corner, with the port registers and memories against the mean
proc report_clock_tree {stage} {
  global reports
  set lines {}
  lappend lines [format "%-7s %-6s %9s %9s %9s %9s %6s %12s %12s" clock corner registers "min ns" "mean ns" "max ns" \
    skew "port offset" "memory lead"]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set port_insts [port_registers]
  set memories [memory_clock_pins]
  foreach clock {clk bf_clk} {
    foreach corner {slow fast} {
      set times {}
      set port_offset 0.0
      set port_times {}
      dict for {pin corners} [dict get $latencies $clock] {
        set time [dict get $corners $corner]
        lappend times $time
        if {[get_full_name [$pin instance]] in $port_insts} {
          lappend port_times $time
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      foreach time $port_times {
        set port_offset [expr {max($port_offset, abs($time - $mean))}]
      }

      # Memory lead is the mean arrival minus each memory clock pin's arrival
      set leads {}
      foreach pin $memories {
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $arrival $clock $corner]} {
          lappend leads [expr {$mean - [dict get $arrival $clock $corner]}]
        }
      }
      set lead_text "-"
      if {[llength $leads] > 0} {
        set lead_text "[ns [tcl::mathfunc::min {*}$leads]]..[ns [tcl::mathfunc::max {*}$leads]]"
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      lappend lines [format "%-7s %-6s %9d %9s %9s %9s %6s %12s %12s" $clock $corner [llength $times] [ns $low] [ns $mean] \
        [ns $high] [ns [expr {$high - $low}]] [ns $port_offset] $lead_text]
    }
  }
  set handle [open $reports/${stage}_clocks.txt w]
  puts $handle [join $lines \n]
  close $handle
  foreach line $lines {
    puts "$stage: $line"
  }
}

# Clock tree check: insertion delay, skew, memory clock lead and clock-pin slew by domain

source flow/load.tcl
set database $::env(CHECK_DB)
puts "check_clocks: reading $database"
read_db $database

# Read the slow corner for insertion delay, skew and lead, and the typical corner for clock-pin slew
set typical_libs [list $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach cell $macro_cells {
  lappend typical_libs $kit_ref/sg13g2_sram/lib/${cell}_typ_1p20V_25C.lib
}
define_corners slow typ
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $typical_libs {
  read_liberty -corner typ $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Read the extracted parasitics with sign-off's wire capacitance scale at the slow corner and nominal at the
# typical corner, or estimate them with the same scale from the routing or the placement
dict set capacitance_scale typ 1.0
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef $::env(CHECK_SPEF)
  set scale [dict get $capacitance_scale slow]
  set handle [file tempfile scaled check_clocks.spef]
  close $handle
  exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $scaled
  if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $scaled}]} {
    file delete $scaled
    error "check_clocks: $spef has no capacitance unit of 1 PF to scale"
  }
  puts "check_clocks: reading $spef, capacitance times $scale at the slow corner"
  read_spef -corner slow $scaled
  read_spef -corner typ $spef
  file delete $scaled
} else {
  set_parasitics {slow typ}
  if {[catch {estimate_parasitics -global_routing}]} {
    puts "check_clocks: no global route, estimating parasitics from the placement"
    estimate_parasitics -placement
  } else {
    puts "check_clocks: estimating parasitics from the global route"
  }
}

# Take the limits from the specification, or tighter ones from the environment
proc limit {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set max_insertion [limit MAX_INSERTION_NS 3.0]
set max_skew [limit MAX_SKEW_NS 0.6]
set max_slew [limit MAX_CLOCK_SLEW_PS 150.0]
set memory_lead [limit MEMORY_LEAD_NS 0.3]
set lead_tolerance [limit MEMORY_LEAD_TOLERANCE_NS 0.15]
puts [format "check_clocks: limits insertion %.3f ns, skew %.3f ns, clock-pin slew %.0f ps at typical, memory lead %.3f +- %.3f ns" \
  $max_insertion $max_skew $max_slew $memory_lead $lead_tolerance]

# Return the late arrival of a clock's rising edge at a pin at one corner, in ns, or an empty string
proc late_arrival {pin clock corner} {
  set edges [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  set key [list $clock $corner rise]
  if {![dict exists $edges $key]} {
    return ""
  }
  return [expr {[dict get $edges $key] * 1e9}]
}

# Return the larger of the rising and falling slew at a pin at one corner, in ps
proc corner_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set scenes [list [sta::find_scene $corner]]
  set slews {}
  foreach edge {rise fall} {
    set text [$vertex slew_scenes_string $edge $scenes max 0 6]
    if {![string is double -strict $text]} {
      error "check_clocks: unreadable slew '$text' at [get_full_name $pin]"
    }
    lappend slews [expr {$text * 1e3}]
  }
  return [tcl::mathfunc::max {*}$slews]
}

sta::worst_slack_cmd max
set failures 0
foreach clock {clk bf_clk} {

  # Split the clock pins into registers and memories
  set registers {}
  set memories {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    # A two-port memory's pins come for both of its clocks: keep the ones that this clock reaches
    set reached [lmap found [get_property $pin clocks] {get_name $found}]
    if {[lsearch -exact $reached $clock] < 0} {
      continue
    }
    set arrival [late_arrival $pin $clock slow]
    if {$arrival eq ""} {
      puts "check_clocks: $clock pin [get_full_name $pin] has no arrival FAILED"
      incr failures
      continue
    }
    set instance [sta::sta_to_db_inst [$pin instance]]
    if {[[$instance getMaster] isBlock]} {
      lappend memories [list [get_full_name $pin] $arrival]
    } else {
      lappend registers [list $pin $arrival]
    }
  }
  if {[llength $registers] == 0} {
    puts "check_clocks: $clock reaches no register FAILED"
    incr failures
    continue
  }

  # Report insertion delay and skew at the slow corner
  set arrivals [lmap entry $registers {lindex $entry 1}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew [expr {$latest - $earliest}]
  puts [format "check_clocks: %s registers %d, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
    $clock [llength $registers] $earliest $latest $mean $skew]
  if {$latest > $max_insertion} {
    puts [format "check_clocks: %s insertion delay %.3f ns is over %.3f ns FAILED" $clock $latest $max_insertion]
    incr failures
  }
  if {$skew > $max_skew} {
    puts [format "check_clocks: %s skew %.3f ns is over %.3f ns FAILED" $clock $skew $max_skew]
    incr failures
  }

  # Report each memory clock pin's lead on the register mean against the plan
  foreach entry [lsort -index 0 $memories] {
    lassign $entry name arrival
    set lead [expr {$mean - $arrival}]
    set verdict ""
    if {abs($lead - $memory_lead) > $lead_tolerance} {
      set verdict " FAILED"
      incr failures
    }
    puts [format "check_clocks: %s memory pin %s, arrival %.3f ns, lead %.3f ns, %+.3f ns from the plan%s" $clock \
      $name $arrival $lead [expr {$lead - $memory_lead}] $verdict]
  }

  # Report the worst clock-pin slew at the typical corner
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach entry $registers {
    set pin [lindex $entry 0]
    set slew [corner_slew $pin typ]
    if {$slew > $max_slew} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "check_clocks: %s clock-pin slew at typical, worst %.1f ps at %s, %d pins over %.0f ps" $clock $worst \
    $worst_pin $over $max_slew]
  if {$over > 0} {
    puts "check_clocks: $clock clock-pin slew FAILED"
    incr failures
  }
}

# Report the arrival at each region driver of the clock distribution, where the database has them
set drivers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clock_region_driver_(\d+)$} [$inst getName] -> index]} {
    set arrival [late_arrival [sta::find_pin [$inst getName]/A] clk slow]
    if {$arrival eq ""} {
      puts "check_clocks: clk region driver [$inst getName] has no arrival FAILED"
      incr failures
      continue
    }
    lappend drivers [list $index $arrival]
  }
}
if {[llength $drivers] > 0} {
  foreach entry [lsort -integer -index 0 $drivers] {
    lassign $entry index arrival
    puts [format "check_clocks: clk region %d driver, arrival %.3f ns" $index $arrival]
  }
  set arrivals [lmap entry $drivers {lindex $entry 1}]
  puts [format "check_clocks: clk %d region drivers, arrival %.3f to %.3f ns" [llength $drivers] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

if {$failures > 0} {
  puts "check_clocks: $failures FAILED"
  exit 1
}
puts "check_clocks: PASS"

# Hold buffer area against the cell area

source flow/load.tcl
read_db $::env(CHECK_DB)
set limit_pct 10.0
if {[info exists ::env(HOLD_LIMIT_PCT)]} {
  set limit_pct $::env(HOLD_LIMIT_PCT)
}

# Count repair_timing's hold cells apart from the rest, leaving out macros, fill and taps
set hold_area 0.0
set cell_area 0.0
set hold_count 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  # Match the last part of the name, since hold cells take their unit's hierarchy prefix
  if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area == 0.0} {
  puts "check_hold_buffers: no cells found FAILED"
  exit 1
}
set percent [expr {100.0 * $hold_area / $cell_area}]
puts [format "check_hold_buffers: %d hold cells, %.0f um2 of %.0f um2, %.2f%% against %.1f%%" \
  $hold_count $hold_area $cell_area $percent $limit_pct]
if {$percent >= $limit_pct} {
  puts "check_hold_buffers: FAILED"
  exit 1
}
puts "check_hold_buffers: PASS"

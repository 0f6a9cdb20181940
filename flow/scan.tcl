# Scan flop replacement

source flow/load.tcl
read_views
read_verilog $build/synth.v
link_design $top

# Count the synthesized cells, with buffers and ties apart
set logic 0
set buffers 0
set ties 0
set area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match sg13g2_buf_* $name]} {
    incr buffers
  } elseif {[string match sg13g2_tie* $name]} {
    incr ties
  } else {
    incr logic
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set handle [open $reports/synth_cells.txt w]
puts $handle "ROT_MULTS $::env(ROT_MULTS)"
puts $handle "logic cells $logic, [format %.0f $area] um2"
puts $handle "buffers $buffers"
puts $handle "ties $ties"
close $handle
puts "scan: $logic logic cells ([format %.0f $area] um2), $buffers buffers, $ties ties"

# Strip the buffers that ABC left, repair_design rebuilds them from placement
set before [llength [get_cells *]]
remove_buffers
puts "scan: [expr {$before - [llength [get_cells *]]}] buffers removed"

# Swap every flop for its scan twin before the grid exists, because scan_replace crashes on IHP once it does
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
scan_replace
report_dft_config

# Count plain and scan flops by master
proc count_masters {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
set plain [count_masters sg13g2_df*]
set scan [count_masters sg13g2_sdf*]
puts "scan: $scan scan flops, $plain plain flops left"
if {$plain > 0 || $scan == 0} {
  error "scan: $plain flops have no scan twin"
}
# Drive every scan enable from the scan_en port, the chains are stitched after placement
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm SCE] connect $scan_enable
  }
}
write_db $build/scan.odb

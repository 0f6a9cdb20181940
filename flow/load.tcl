# Kit views and wire parasitics

source flow/settings.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
set_thread_count $::env(THREADS)

# Read technology and cells, unless a database brought them
proc read_views {} {
  global tech_lef cell_lef kit_ref macro_cells
  read_lef $tech_lef
  read_lef $cell_lef
  foreach cell $macro_cells {
    read_lef $kit_ref/sg13g2_sram/lef/$cell.lef
  }
  read_libs
}

# Read the slow corner
proc read_libs {} {
  global slow_libs
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

# Set layer parasitics from the kit's LibreLane set-up
proc set_parasitics {} {
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
  # Take the cut resistance from the technology LEF (20 ohm), as extraction does, in place of the set-up's 2 ohm
  set_layer_rc -via Via1 -resistance 20.0E-3
  set_layer_rc -via Via2 -resistance 20.0E-3
  set_layer_rc -via Via3 -resistance 20.0E-3
  set_layer_rc -via Via4 -resistance 20.0E-3
  set_layer_rc -via TopVia1 -resistance 4.0E-3
  set_wire_rc -signal -layers {Metal2 Metal3 Metal4 Metal5}
  set_wire_rc -clock -layers {Metal3 Metal4 Metal5}
}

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

# Scale wire capacitance at the slow and fast corners as sign-off does. The kit's extraction rules are
# nominal, and sign-off takes maximum and minimum capacitance as 1.12 and 0.88 times theirs. With nominal
# capacitance, run r11's routed setup read +0.011 ns in the flow and -0.244 ns at sign-off.
set capacitance_scale {slow 1.12 fast 0.88}

# Set layer parasitics from the kit's LibreLane set-up, nominal or for each corner
proc set_parasitics {{corners {}}} {
  global capacitance_scale
  set layers {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
  }
  set scales {{} 1.0}
  if {[llength $corners] > 0} {
    set scales {}
    foreach corner $corners {
      lappend scales [list -corner $corner] [dict get $capacitance_scale $corner]
    }
  }
  foreach {option scale} $scales {
    foreach {layer resistance capacitance} $layers {
      set_layer_rc {*}$option -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    # Take the cut resistance from the technology LEF (20 ohm), as extraction does, in place of the set-up's 2 ohm
    foreach via {Via1 Via2 Via3 Via4} {
      set_layer_rc {*}$option -via $via -resistance 20.0E-3
    }
    set_layer_rc {*}$option -via TopVia1 -resistance 4.0E-3
    set_wire_rc {*}$option -signal -layers {Metal2 Metal3 Metal4 Metal5}
    set_wire_rc {*}$option -clock -layers {Metal3 Metal4 Metal5}
  }
}

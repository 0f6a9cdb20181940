# Picture of the clock distribution's global routes

source flow/load.tcl
set database $::env(PICTURE_DB)
set picture $::env(PICTURE_PNG)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set scale [expr {1500.0 / [$die dx]}]
set height [expr {round([$die dy] * $scale)}]

# Return an SVG rectangle for a box in database units, with y pointing down
proc svg_box {left bottom right top colour} {
  global scale height
  set x [expr {$left * $scale}]
  set y [expr {$height - $top * $scale}]
  set width [expr {max(1.0, ($right - $left) * $scale)}]
  set box_height [expr {max(1.0, ($top - $bottom) * $scale)}]
  return [format {<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" style="fill:%s"/>} $x $y $width $box_height $colour]
}

# Draw the macros, then the global routes of the region trees, then those of the trunk, spine and branches
set shapes [list [svg_box 0 0 [$die xMax] [$die yMax] "#ffffff"]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend shapes [svg_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] "#c8c8c8"]
  }
}
set layer_colours {Metal2 "#e08000" Metal3 "#d02020" Metal4 "#2040d0" Metal5 "#10a010"}
set trees {}
set distribution {}
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set distributing [regexp {^clock_(trunk|spine|branch|region_\d+$)} [$net getName]]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    if {$distributing} {
      set colour [expr {[dict exists $layer_colours $layer] ? [dict get $layer_colours $layer] : "#000000"}]
      lappend distribution [svg_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] $colour]
    } else {
      lappend trees [svg_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] "#a0b8e0"]
    }
    incr guides
  }
}
if {$guides == 0} {
  error "clock_picture: $database holds no global route guides"
}

# Mark the distribution's buffers
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|spine|branch|region_driver)} [$inst getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set half [expr {round(6 / $scale)}]
    lappend buffers [svg_box [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] "#000000"]
  }
}

# Write the picture
set svg [file rootname $picture].svg
set handle [open $svg w]
puts $handle [format {<svg xmlns="http://www.w3.org/2000/svg" width="1500" height="%d">} $height]
puts $handle [join [concat $shapes $trees $distribution $buffers] \n]
puts $handle "</svg>"
close $handle
exec convert $svg $picture
puts "clock_picture: $picture, $guides clock route guides"

# Save a small copy in a few colours for a run record
set small [file rootname $picture]_small.png
exec convert $picture -resize 750x500 +dither -colors 12 -define png:compression-level=9 PNG8:$small
puts "clock_picture: $small"

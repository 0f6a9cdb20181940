# Supply connection check

# Count supply pins off their nets, supplies without block pins, and grids that fail the connectivity check
proc check_supply {{stage floorplan}} {
  set block [ord::get_db_block]
  set failures 0

  # Check every supply pin of every instance
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "check_supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr failures
      }
    }
  }

  # Check the pins and the grid of each supply net
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "check_supply: net $name is missing"
      incr failures
      continue
    }
    if {[llength [$net getBTerms]] == 0} {
      puts "check_supply: net $name has no block pin"
      incr failures
    }
    if {$stage eq "floorplan"} {
      set connected [check_power_grid -net $name -floorplanning]
    } else {
      set connected [check_power_grid -net $name]
    }
    if {!$connected} {
      puts "check_supply: net $name has unconnected shapes or instances"
      incr failures
    }
  }
  puts "check_supply: $failures problems"
  return $failures
}

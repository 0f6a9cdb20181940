# Timing repair helpers

# Return the names of the buffers in chains of at least min_length repair buffers in series, where each
# buffer drives only the next. Setup repair can string such a chain along a side path and then fail on it:
# run k8's worst path at global route ran through 26 rebuffer cells of sg13g2_buf_1 (-0.591 ns).
proc rebuffer_chains {min_length} {
  set block [ord::get_db_block]
  set next {}
  set buffers {}
  foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    dict set buffers [$inst getName] 1
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
    }
  }
  set followers {}
  dict for {name load} $next {
    if {[dict exists $buffers $load]} {
      dict set followers $load 1
    }
  }
  set found {}
  dict for {name unused} $buffers {
    if {[dict exists $followers $name]} {
      continue
    }
    set chain [list $name]
    while {[dict exists $next [lindex $chain end]] && [dict exists $buffers [dict get $next [lindex $chain end]]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $min_length} {
      lappend found {*}$chain
      puts "repair: chain of [llength $chain] repair buffers from [lindex $chain 0]"
    }
  }
  return $found
}

# Remove the repair-buffer chains and repair setup again. remove_buffers with no argument strips every
# buffer, the clock tree's too, so it runs only on a list that is not empty.
proc remove_rebuffer_chains {min_length args} {
  set names [rebuffer_chains $min_length]
  if {[llength $names] == 0} {
    puts "repair: no chain of $min_length or more repair buffers"
    return 0
  }
  remove_buffers {*}[lmap name $names {get_cells $name}]
  puts "repair: removed [llength $names] buffers in chains"
  repair_timing -setup {*}$args
  return [llength $names]
}

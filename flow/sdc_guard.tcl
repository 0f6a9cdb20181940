# Constraint checks

# Read constraint files and fail on any name that matches nothing
proc read_constraints {files} {
  set ::unmatched {}
  rename ::sta::sta_warn ::sta::sta_warn_unguarded
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      lappend ::unmatched $message
    }
    ::sta::sta_warn_unguarded $id $message
  }
  foreach file $files {
    puts "constraints: reading $file"
    read_sdc $file
  }
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_unguarded ::sta::sta_warn
  if {[llength $::unmatched] > 0} {
    error "constraints: [llength $::unmatched] names match nothing"
  }
}

# Fail on unconstrained endpoints, unclocked registers, loops and clock faults
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set findings [string trim [sta::redirect_string_end]]
  if {$findings ne ""} {
    puts $findings
    error "constraints: check_setup is not clean"
  }
  puts "constraints: check_setup is clean"
}

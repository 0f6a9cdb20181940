# Revision margins

# Select revision B's aging margin when REVISION is B, from the environment or from sign-off's mode variables
set revision A
if {[info exists ::env(REVISION)]} {
  set revision $::env(REVISION)
}
if {$revision eq "B"} {
  set hold_uncertainty 0.06
  set max_transition 0.8
} elseif {$revision eq "A"} {
  set hold_uncertainty 0.04
  set max_transition 1.2
} else {
  error "revision.sdc: REVISION is $revision, not A or B"
}

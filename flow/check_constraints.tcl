# Constraint check on a saved design

source flow/load.tcl
read_db $::env(CHECK_DB)
read_libs
set_parasitics
source flow/sdc_guard.tcl
read_constraints $::env(CHECK_SDC)
check_constraints

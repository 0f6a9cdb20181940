# Displaced memory clock feed

# Write a copy of a database in which the feed buffer of the first memory's A_CLK hangs on the trunk's second
# net in place of its tree net, so that the memory's clock arrives far ahead of the plan.
# scripts/check_clocks.tcl must fail on the copy.
source flow/load.tcl
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set trunk [$block findNet clock_trunk_1]
if {$trunk eq "NULL"} {
  error "displace_memory_feed: no clock_trunk_1 in $::env(SOURCE_DB)"
}

# Find the feed buffer: the driver of the pin buffer's input
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [set pin [$inst findITerm A_CLK]] ne "NULL" && [$pin getNet] ne "NULL"} {
    break
  }
}
set pin_buffer [[[$pin getNet] getFirstOutput] getInst]
set feed [[[[$pin_buffer findITerm A] getNet] getFirstOutput] getInst]

# Move its input to the trunk
set input [$feed findITerm A]
puts "displace_memory_feed: [$feed getName] of [$inst getName]/A_CLK moves from [[$input getNet] getName] to clock_trunk_1"
$input disconnect
$input connect $trunk
write_db $::env(OUT_DB)

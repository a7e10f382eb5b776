# Copy of a database after the tree with every clock buffer at the weakest drive
read_db $::env(SLOW_IN)
set weak [[ord::get_db] findMaster sg13g2_buf_1]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match sram_clock_* [$inst getName]]} {
    $inst swapMaster $weak
    incr count
  }
}
if {$count == 0} {
  puts "slow_edges: no clock buffers found"
  exit 1
}
puts "slow_edges: $count clock buffers swapped to sg13g2_buf_1"
write_db $::env(SLOW_OUT)

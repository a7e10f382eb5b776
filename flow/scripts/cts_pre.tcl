# SRAM clock pins leave the tree builder
# They are hung on an early branch after the tree, so that the macros are
# clocked ahead of their capture registers.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm A_CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  lappend ::sram_clock_pins [list $inst [$net getName]]
  $iterm disconnect
}
puts "Clock: [llength $::sram_clock_pins] SRAM clock pins held back from the tree"

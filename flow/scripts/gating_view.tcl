# Clock gates early in the global placer's timing view
# The placer times with ideal clocks, so a clock gate's enable seems due at the
# same edge as a register's data. After the tree the gate's clock pin is
# earlier than the registers it feeds by the delay of its own subtree, and
# the enable loses that much of the cycle. On run 035's tree that delay over
# its 105 gates fitted 0.46 + 0.116 log2(sinks / 8) ns within 0.22 ns (a label
# queue entry of 224 sinks: 1.07 ns), and the placer, blind to it, left the
# queue's enable logic 500 um from its gates. Each gate's clock pin is set
# early by 0.45 + 0.12 log2(sinks / 8) ns, at least 0.45 ns, in the placer's
# session only; no later stage reads it (run 037).
proc gating_view_latency {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sinks [expr {max(1, [llength [$net getITerms]] - 1)}]
    set early [expr {0.45 + 0.12 * max(0.0, log(double($sinks) / 8) / log(2))}]
    set_clock_latency -$early [sta::find_pin "[$inst getName]/CLK"]
    incr count
  }
  if {$count == 0} {
    error "gating view: no clock gate in the database"
  }
  return $count
}

# Scan flip-flops in place of plain ones
# This must run before the power grid is built, since scan_replace stops on a
# database that already has one.
scan_replace
set scan_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_count
  }
}
puts "Scan: $scan_count scan flip-flops"

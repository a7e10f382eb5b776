# Fill-stage hook, ahead of the fill
# This hook repaired the routed database until a trial on run 013 (run 026):
# once the touched nets had lost their wires, the router laid their new
# wires across the kept ones, 1,871,244 violations after its first pass and
# 3 h 45 min for that pass. It then only extracted and reported, so that the
# fill stage showed where the routed database stood. That extraction ran in
# the session that writes the fill stage's database, and it changed the
# wiring it read: on run 025's routed database it dropped the router's
# patches (sign-off's routing check found 15,829 Metal2, 2,096 Metal3 and
# 1,145 Metal4 minimum-area misses on the final database) and left pin stubs
# at the SRAM pins that the router read back as diagonal segments, which
# stopped the base closure's first round with DRT-1010 (run 028). So the
# hook no longer extracts: the routed database's timing and electrical
# figures come from round 0 of the base closure (eco/eco.mk), on sign-off's
# own parasitics of the final database. The hook keeps its name until the
# flow settings change, because a change there rebuilds every stage.
puts "Fill stage: the routed database is timed by the base closure's round 0, not here"

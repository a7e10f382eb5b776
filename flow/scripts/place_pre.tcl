# Before global placement: density caps at the channel mouths, and the clock
# gates early in the placer's timing view
source $::env(FLOW_SCRIPTS)/mouth_density.tcl
source $::env(FLOW_SCRIPTS)/gating_view.tcl
puts "Gating view: [gating_view_latency] clock gates set early for global placement"

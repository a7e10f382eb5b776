# Incremental global route of two nets on a routed database, for the run 031
# record: do the round's guides detour with the flow's layer shares, and
# without them?
#
# Usage: PROBE_DB=round_0.odb PROBE_SHARES=flow|none PROBE_NETS="net39111 _001855_" \
#          openroad -no_init -exit runs/031-incremental-probe.tcl
# Each named net is moved, pins and all, to a new net (the round's edits
# create nets the same way), so that -end_incremental routes it; the script
# prints the guides' bounding box of each. Nothing is written.
set_thread_count 2
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
source flow/scripts/route_layers.tcl
if {$::env(PROBE_SHARES) eq "none"} {
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer 0.0
  }
} elseif {$::env(PROBE_SHARES) ne "flow"} {
  error "PROBE_SHARES must be flow or none"
}
global_route -start_incremental
set moved {}
foreach name $::env(PROBE_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set new [odb::dbNet_create $block "${name}_probe"]
  foreach term [$net getITerms] {
    $term disconnect
    $term connect $new
  }
  lappend moved $new
}
global_route -end_incremental -allow_congestion -verbose
foreach net $moved {
  set xs {}
  set ys {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] == 0} {
    error "[$net getName] got no guides"
  }
  set pins {}
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] ok x y
    lappend pins [format "(%.0f, %.0f)" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  puts [format "PROBE %s shares %s: pins %s, guides x %.0f to %.0f um, y %.0f to %.0f um" \
    [$net getName] $::env(PROBE_SHARES) [join $pins] \
    [expr {[::tcl::mathfunc::min {*}$xs] / 1000.0}] [expr {[::tcl::mathfunc::max {*}$xs] / 1000.0}] \
    [expr {[::tcl::mathfunc::min {*}$ys] / 1000.0}] [expr {[::tcl::mathfunc::max {*}$ys] / 1000.0}]]
}

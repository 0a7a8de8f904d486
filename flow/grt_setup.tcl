# ==========================================================================
# grt_setup.tcl
# The global router's capacity settings of a level
# ==========================================================================

# Read by the global route stage and by an ECO that routes anew, so that
# both see the same capacities.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[info exists strip_adjustments]} {
  source flow/strip.tcl
}
